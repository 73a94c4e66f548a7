# TARGETS
set shift_period 40.0                       ;# ns, both clocks in shift
set bound [expr {0.7 * $shift_period}]      ;# ns from the scan_en pin, after the tester's 30 %
if {[info exists ::env(VTX_SCAN_ENABLE_BOUND_NS)]} {
  set bound $::env(VTX_SCAN_ENABLE_BOUND_NS)
}

# RESULTS
set check_name check_scan_enable
source [file join [file dirname [info script]] check_results.tcl]

# INPUTS
foreach name {VTX_CHECK_DB SLOW_LIB_FILES VTX_CLK_PERIOD} {
  if {![info exists ::env($name)]} {
    item input_$name unset - 0
    finish
  }
}
if {![string is double -strict $bound] || $bound <= 0} {
  item bound_ns $bound ">0" 0
  finish
}
set spef [file rootname $::env(VTX_CHECK_DB)].slow.spef
if {![file exists $spef]} {
  item slow_spef missing present 0
  detail $spef
  finish
}

# LOAD
# Slow corner alone, Liberty of the cells and the SRAMs
if {[catch {
  define_corners slow
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  read_db $::env(VTX_CHECK_DB)
} message]} {
  item read_database error - 0
  detail $message
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  item read_database empty - 0
  finish
}

# SHIFT MODE
# The shift constraints as sign-off reads them, then scan_en set free. Its
# input delay is taken as zero against the ideal clk edge, so that every
# arrival is counted from the pin, because the tester's 30 % of the period
# lies outside the block. test_mode keeps its case analysis.
set shift_sdc [file normalize [file join [file dirname [info script]] .. constraints vtx_shift.sdc]]
guarded shift_constraints {
  set ::clock_tree_built 1
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  unset_input_delay [get_ports scan_en]
  set_input_delay 0.0 -clock clk [get_ports scan_en]
  set periods [lmap clock [all_clocks] { get_property $clock period }]
  set shift_clocks [expr {[llength $periods] == 2 && [lsort -unique $periods] == $shift_period}]
  item shift_clock_periods_ns [join [lmap period [lsort -unique $periods] { format %.1f $period }] ,] $shift_period $shift_clocks
}

# PARASITICS
# The slow SPEF that the final report writes beside the database, already
# scaled to sign-off's slow capacitance
guarded slow_spef {
  read_spef -corner slow $spef
  item slow_spef [file tail $spef] read 1
}

# SCAN ENABLE TREE
# From the scan_en port through buffers and inverters. Inverters are counted,
# since a pin behind an odd number of them sees the opposite edge.
proc pass_through {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::pass_cell($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set ::pass_cell($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::pass_cell($name)
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set tree_loads [dict create]
set stray_loads {}
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  item scan_en_port missing - 0
  finish
}
set tree_drivers [list scan_en]
set front [list [list [$port getNet] 0]]
set visited [dict create]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inversions
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[pass_through $inst]} {
        set inverting [get_property [get_lib_cells */[[$inst getMaster] getName]] is_inverter]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree_drivers [pin_name $output]
            lappend next [list [$output getNet] [expr {$inversions + $inverting}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        dict set tree_loads $iterm [expr {$inversions % 2}]
      } else {
        lappend stray_loads $iterm
      }
    }
  }
  set front $next
}
item scan_en_tree_cells [expr {[llength $tree_drivers] - 1}] none 1

# Loads other than buffers and SCE pins, the SRAM access blocking among them,
# are for the record and not bounded here
item scan_en_other_loads [llength $stray_loads] none 1
foreach iterm [lrange $stray_loads 0 4] {
  detail "[pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
}

# ANNOTATION
# The SPEF must annotate every driver of the scan_en tree and every other
# routed net in full. Drivers of nets without wires (open spare and SRAM
# outputs, unused ports) are not in it and are only counted. The report lists
# each unannotated driver on a line of its own, and each partially annotated
# driver with its missing loads indented below it.
guarded parasitic_annotation {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no annotation summary in: [string range $annotation 0 300]"
  }
  set section ""
  set listed [dict create unannotated {} partial {}]
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
      dict lappend listed $section [string trim $name]
    } elseif {![regexp {^(  \S.*)?$} $line]} {
      error "unexpected annotation line: $line"
    }
  }
  if {[llength [dict get $listed unannotated]] != $unannotated || [llength [dict get $listed partial]] != $partial} {
    error "[llength [dict get $listed unannotated]] and [llength [dict get $listed partial]] drivers listed against $unannotated unannotated and $partial partially"
  }

  set routed_missing {}
  foreach name [dict get $listed unannotated] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [[$block findBTerm $name] getNet]
    } else {
      error "unannotated driver $name not found in the database"
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend routed_missing $name
    }
  }
  set tree_missing {}
  foreach name [concat [dict get $listed unannotated] [dict get $listed partial]] {
    if {$name in $tree_drivers} {
      lappend tree_missing $name
    }
  }

  item scan_en_tree_annotated [expr {[llength $tree_drivers] - [llength $tree_missing]}]/[llength $tree_drivers] all [expr {[llength $tree_missing] == 0}]
  foreach name [lrange $tree_missing 0 4] {
    detail "$name has no parasitics or only part of them from [file tail $spef]"
  }
  item routed_nets_unannotated [llength $routed_missing] 0 [expr {[llength $routed_missing] == 0}]
  foreach name [lrange $routed_missing 0 4] {
    detail "$name drives a routed net without parasitics"
  }
  detail "$unannotated drivers unannotated in all, the others on nets without wires"
  item nets_partially_annotated $partial 0 [expr {$partial == 0}]
  foreach name [lrange [dict get $listed partial] 0 4] {
    detail "$name misses some of its loads in [file tail $spef]"
  }
}

# SCAN ENABLE PINS
# Every scan-enable pin of a flop and test-enable pin of a clock gate (SCE in
# both sg13g2_sdfrbpq and sg13g2_slgcp_1). Spare cells whose SCE sits on a
# tie cell are left out, and any other spare counts.
set expected {}
set spares_tied 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match sg13g2_tie* [[[$candidate getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      incr spares_tied
      continue
    }
  }
  lappend expected $iterm
}

# Clock at the CLK pin
proc domain {inst} {
  set clock_pin [get_pins -quiet [$inst getName]/CLK]
  if {$clock_pin eq ""} { return none }
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
  if {[llength $clocks] != 1} { return [join [concat none $clocks] _] }
  return [lindex $clocks 0]
}

# ARRIVALS
# The latest arrival of each scan_en edge at every pin, OCV derate included
guarded arrivals {
  foreach edge {rise fall} {
    foreach path [find_timing_paths -${edge}_from [get_ports scan_en] -path_delay max -unconstrained \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set points [get_property $path points]
      set value [get_property [lindex $points end] arrival]
      if {![info exists arrival($edge,$iterm)] || $value > $arrival($edge,$iterm)} {
        set arrival($edge,$iterm) $value
      }
      if {![info exists pin_arrival]} {
        set pin_arrival [get_property [lindex $points 0] arrival]
      }
    }
  }
  item scan_en_pin_arrival_ns [format %.3f $pin_arrival] 0 [expr {abs($pin_arrival) < 1e-6}]
}

set reached 0
set unreached {}
set counts [dict create]
foreach iterm $expected {
  set inst [$iterm getInst]
  set kind [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "gate" : "flop"}]
  set clock [domain $inst]
  dict incr counts $clock,$kind
  if {![dict exists $tree_loads $iterm] || ![info exists arrival(rise,$iterm)] || ![info exists arrival(fall,$iterm)]} {
    lappend unreached $iterm
    continue
  }
  incr reached
  foreach edge {rise fall} {
    set value $arrival($edge,$iterm)
    foreach key [list $clock,$edge $clock,$edge,$kind] {
      if {![info exists worst($key)] || $value > $worst($key)} {
        set worst($key) $value
        set worst_pin($key) $iterm
      }
    }
  }
}
item scan_enable_pins $reached/[llength $expected] all [expr {[llength $expected] > 0 && $reached == [llength $expected]}]
dict for {key count} [lsort -stride 2 $counts] {
  lassign [split $key ,] clock kind
  detail "$count $kind pins on $clock"
}
detail "$spares_tied spare SCE pins on tie cells left out"
foreach iterm [lrange $unreached 0 4] {
  set net [$iterm getNet]
  detail "[pin_name $iterm] on [expr {$net eq "NULL" ? "no net" : [$net getName]}] is not reached by scan_en"
}
if {[llength $unreached] > 5} {
  detail "and [expr {[llength $unreached] - 5}] more"
}

# WORST ARRIVAL BY CLOCK
set overall ""
foreach clock [lsort [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]] {
  foreach edge {rise fall} {
    if {![info exists worst($clock,$edge)]} {
      item ${clock}_${edge}_arrival_ns none [format <=%.2f $bound] 0
      continue
    }
    set value $worst($clock,$edge)
    item ${clock}_${edge}_arrival_ns [format %.3f $value] [format <=%.2f $bound] [expr {$value <= $bound}]
    foreach kind {flop gate} {
      if {![info exists worst($clock,$edge,$kind)]} continue
      set iterm $worst_pin($clock,$edge,$kind)
      set inverted [expr {[dict get $tree_loads $iterm] ? ", inverted" : ""}]
      detail [format "%s %.3f ns at %s%s, margin %+.3f ns" $kind $worst($clock,$edge,$kind) [pin_name $iterm] \
        $inverted [expr {$bound - $worst($clock,$edge,$kind)}]]
    }
    if {$overall eq "" || $value > $overall} {
      set overall $value
    }
  }
}
if {$overall ne ""} {
  item scan_enable_margin_ns [format %+.3f [expr {$bound - $overall}]] ">=0" [expr {$overall <= $bound}]
  detail [format "worst arrival %.3f ns against %.2f ns, %.0f %% of the %.1f ns shift period" \
    $overall $bound [expr {100.0 * $bound / $shift_period}] $shift_period]
}

finish
