# TARGETS
set max_insertion 2.7                       ;# ns, clk, slow corner
set max_skew 0.6                            ;# ns, clk
set max_window 0.5                          ;# ns, port registers and SRAM clock pins from the mean
set pair_paths 5                            ;# setup and hold paths kept per endpoint
set port_patterns {trk_* res_*}
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# RESULTS
set check_name check_clock
source [file join [file dirname [info script]] check_results.tcl]

# LOAD
# Slow corner only. The functional constraints are read with the scan and
# test inputs held at 0 (VTX_SCAN_FREE off) and the clocks propagated.
foreach name {VTX_CHECK_DB SLOW_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    item input_$name unset - 0
    finish
  }
}

if {[catch {
  source [file join [file dirname [info script]] load_slow.tcl]
  vtx_load_slow $::env(VTX_CHECK_DB)
  # Sign-off's RC corner where the flow gives it (flow/layer_rc.tcl)
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
} message]} {
  item load error - 0
  detail $message
  finish
}
set block [ord::get_db_block]

# A routed database is extracted, any other is estimated from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
guarded parasitics {
  if {$routed} {
    # The timer reads extracted parasitics only from a SPEF file
    # Sign-off's capacitance scale per corner, from flow/layer_rc.tcl
    file mkdir $::env(OBJECTS_DIR)
    ::vtx_rc::extract_and_read [file join $::env(OBJECTS_DIR) check_clock.spef]
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics placement
  }
  item parasitics $parasitics none 1
}

# SINKS
# Register clock pins, the SRAM clock pins among them, reached from the clock
# port through buffers, inverters and clock gates. A clock gate is a cell that
# takes the clock on a CLOCK pin and is not a register.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set register_pin([sta::sta_to_db_pin $pin]) $pin
}

proc pass_through {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {![info exists ::pass_cell($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set ::pass_cell($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [expr {$::pass_cell($name) || [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Fills sinks(clock) with {iterm levels} and others(clock) with stray loads
proc trace_clock {clock} {
  set ::sinks($clock) {}
  set ::others($clock) {}
  set port [$::block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  set front [list [list [$port getNet] 0 "" ""]]
  set visited {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net levels parent driver
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      set ::parent_net($net) $parent
      set ::driver_pin($net) $driver
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[info exists ::register_pin($iterm)]} {
          lappend ::sinks($clock) [list $iterm $levels]
          set ::sink_levels($clock,$iterm) $levels
          lappend ::sink_pins([$iterm getInst]) $iterm
        } elseif {[pass_through $iterm]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$levels + 1}] $net $output]
            }
          }
        } else {
          lappend ::others($clock) $iterm
        }
      }
    }
    set front $next
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Measures one clock and leaves arrival(iterm) and the figures in stats(clock,*)
proc measure {clock} {
  trace_clock $clock
  set count [llength $::sinks($clock)]
  set stray [llength $::others($clock)]
  set unreached 0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![info exists ::sink_levels($clock,$iterm)]} {
      incr unreached
      if {$unreached <= 5} {
        detail "$clock register pin [get_full_name $pin] is not reached through buffers and gates"
      }
    }
  }
  foreach iterm [lrange $::others($clock) 0 4] {
    detail "$clock reaches [pin_name $iterm], which is neither a register nor a buffer, inverter or gate"
  }
  item ${clock}_sinks $count "all_registers" [expr {$count > 0 && $stray == 0 && $unreached == 0}]
  if {$count == 0} {
    error "$clock has no sinks"
  }

  set sum 0.0
  set latest ""
  set earliest ""
  set min_levels ""
  set max_levels ""
  foreach entry $::sinks($clock) {
    lassign $entry iterm levels
    set value [get_property $::register_pin($iterm) arrival_max_rise]
    if {![string is double -strict $value]} {
      error "no arrival at [pin_name $iterm]"
    }
    set ::arrival($iterm) $value
    set sum [expr {$sum + $value}]
    if {$latest eq "" || $value > $::arrival($latest)} { set latest $iterm }
    if {$earliest eq "" || $value < $::arrival($earliest)} { set earliest $iterm }
    if {$min_levels eq "" || $levels < $min_levels} { set min_levels $levels }
    if {$max_levels eq "" || $levels > $max_levels} { set max_levels $levels }
  }
  set ::stats($clock,mean) [expr {$sum / $count}]
  set ::stats($clock,max) $::arrival($latest)
  set ::stats($clock,min) $::arrival($earliest)
  set ::stats($clock,latest) [pin_name $latest]
  set ::stats($clock,earliest) [pin_name $earliest]
  set ::stats($clock,levels) [list $min_levels $max_levels]
  foreach entry $::sinks($clock) {
    lassign $entry iterm levels
    if {$levels == $min_levels} { set ::stats($clock,shallow) [pin_name $iterm] }
    if {$levels == $max_levels} { set ::stats($clock,deep) [pin_name $iterm] }
  }
}

# CORE CLOCK
guarded clk {
  measure clk
  set insertion $stats(clk,max)
  set spread [expr {$stats(clk,max) - $stats(clk,min)}]
  item clk_insertion_max_ns [format %.3f $insertion] [format <=%.2f $max_insertion] [expr {$insertion <= $max_insertion}]
  detail "latest $stats(clk,latest)"
  item clk_insertion_min_ns [format %.3f $stats(clk,min)] none 1
  detail "earliest $stats(clk,earliest)"
  item clk_mean_arrival_ns [format %.3f $stats(clk,mean)] none 1
  item clk_insertion_spread_ns [format %.3f $spread] [format <=%.2f $max_skew] [expr {$spread <= $max_skew}]

  # Late maximum less early minimum over every sink, no pair or common path
  # taken into account, for the record
  set early ""
  foreach entry $sinks(clk) {
    set iterm [lindex $entry 0]
    set value [get_property $register_pin($iterm) arrival_min_rise]
    set early_arrival($iterm) $value
    if {$early eq "" || $value < $early} { set early $value }
  }
  item clk_skew_late_early_ns [format %.3f [expr {$insertion - $early}]] none 1

  lassign $stats(clk,levels) low high
  item clk_levels $low..$high equal [expr {$low == $high}]
  if {$low != $high} {
    detail "$low levels to $stats(clk,shallow), $high to $stats(clk,deep)"
    set histogram [dict create]
    foreach entry $sinks(clk) {
      dict incr histogram [lindex $entry 1]
    }
    detail "sinks by level: [join [lmap level [lsort -integer [dict keys $histogram]] { string cat $level: [dict get $histogram $level] }] {, }]"
  }
}

# REGISTER PAIR SKEW
# Skew between the launching and capturing sink of each path, derates in and
# common path pessimism removed. Pairs come from the worst setup and hold
# paths of every endpoint. Clock gate enables are left out, because a gate
# takes the clock ahead of its branch by design.
proc clock_chain {net} {
  if {![info exists ::chain($net)]} {
    if {$::parent_net($net) eq ""} {
      set ::chain($net) [list $net]
    } else {
      set ::chain($net) [concat [clock_chain $::parent_net($net)] [list $net]]
    }
  }
  return $::chain($net)
}

# Late less early arrival at the last pin that both sinks' clock paths share
proc common_pessimism {launch capture} {
  set first [clock_chain [$launch getNet]]
  set second [clock_chain [$capture getNet]]
  set common ""
  foreach a $first b $second {
    if {$a ne $b} break
    set common $a
  }
  set driver $::driver_pin($common)
  if {$driver eq ""} { return 0.0 }
  if {![info exists ::pessimism($driver)]} {
    set pin [get_pins [pin_name $driver]]
    set ::pessimism($driver) [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
  return $::pessimism($driver)
}

guarded clk_skew_ns {
  if {![info exists stats(clk,max)]} {
    error "no clk sinks to measure"
  }
  set pairs [dict create]
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count $pair_paths -unique_paths_to_endpoint] {
      # The data path's pins run back from the endpoint through the
      # launching register to the clock port
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      set pins [[$path path] pins]
      set index [lsearch -exact $pins $start]
      if {$index < 0 || $index + 1 >= [llength $pins]} continue
      set launch [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
      if {![info exists sink_levels(clk,$launch)]} continue
      set target [$path target_clk_path]
      if {$target eq "NULL" || $target eq ""} continue
      set capture [sta::sta_to_db_pin [$target pin]]
      if {![info exists sink_levels(clk,$capture)]} continue
      dict set pairs "$launch $capture" 1
    }
  }
  if {[dict size $pairs] == 0} {
    error "no register to register path on clk"
  }
  set worst ""
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    set credit [common_pessimism $launch $capture]
    set setup [expr {$arrival($launch) - $early_arrival($capture) - $credit}]
    set hold [expr {$arrival($capture) - $early_arrival($launch) - $credit}]
    foreach {check value} [list setup $setup hold $hold] {
      if {$worst eq "" || $value > $worst} {
        set worst $value
        set worst_pair [list $check $launch $capture $credit]
      }
    }
  }
  item clk_skew_ns [format %.3f $worst] [format <=%.2f $max_skew] [expr {$worst <= $max_skew}]
  lassign $worst_pair check launch capture credit
  detail [format "%s, launch %s, capture %s, common path credit %.3f ns" $check [pin_name $launch] [pin_name $capture] $credit]
  detail "[dict size $pairs] launch and capture pairs"
}

# PORT REGISTERS
# Registers that start or end a path to or from the track and result ports,
# and every SRAM clock pin, because the stall reaches the SRAM enables
guarded clk_port_window {
  if {![info exists stats(clk,mean)]} {
    error "no clk sinks to compare with"
  }
  set ports [get_ports $port_patterns]
  if {[llength $ports] == 0} {
    error "no ports match $port_patterns"
  }
  set instances {}
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend instances [[sta::sta_to_db_pin $pin] getInst]
  }
  foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    lappend instances [[sta::sta_to_db_pin $pin] getInst]
  }
  set watched {}
  set left_out [dict create]
  foreach inst [lsort -unique $instances] {
    set found 0
    if {[info exists sink_pins($inst)]} {
      foreach iterm $sink_pins($inst) {
        if {[info exists sink_levels(clk,$iterm)]} {
          lappend watched $iterm
          set found 1
        }
      }
    }
    if {!$found} {
      dict incr left_out [[$inst getMaster] getName]
    }
  }
  set srams 0
  foreach entry $sinks(clk) {
    set iterm [lindex $entry 0]
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
      lappend watched $iterm
      incr srams
    }
  }
  set watched [lsort -unique $watched]
  if {$srams != 16} {
    detail "$srams SRAM clock pins on clk, the plan has 16"
  }
  set worst 0.0
  set worst_pin ""
  foreach iterm $watched {
    set offset [expr {$arrival($iterm) - $stats(clk,mean)}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $iterm
    }
  }
  item clk_port_registers [llength $watched] ">0" [expr {[llength $watched] > $srams && $srams == 16}]
  detail "$srams SRAM clock pins among them"
  dict for {master count} $left_out {
    detail "$count port path ends on $master left out, not being registers"
  }
  item clk_port_window_ns [format %.3f [expr {abs($worst)}]] [format <=%.2f $max_window] [expr {abs($worst) <= $max_window}]
  if {$worst_pin ne ""} {
    detail [format "%s at %.3f ns, %+.3f ns from the mean" [pin_name $worst_pin] $arrival($worst_pin) $worst]
  }
}

# AHB CLOCK
guarded hclk {
  measure hclk
  item hclk_insertion_max_ns [format %.3f $stats(hclk,max)] none 1
  item hclk_skew_ns [format %.3f [expr {$stats(hclk,max) - $stats(hclk,min)}]] none 1
  lassign $stats(hclk,levels) low high
  item hclk_levels $low..$high none 1
}

# SPARE CELLS
# Spare flops and clock gates take their clock pin from a tie cell, so neither
# clock reaches them and they are no sinks. A spare that an ECO has put on a
# clock is reached and counts like any other register or gate.
guarded spare_clock_pins {
  set spares 0
  set tied 0
  set clocked 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    incr spares
    set net [$iterm getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [[[$candidate getInst] getMaster] getName] }
      }
    }
    if {$net ne "NULL" && [info exists parent_net($net)]} {
      incr clocked
    } elseif {[string match sg13g2_tie* $driver]} {
      incr tied
    } else {
      detail "[pin_name $iterm] is on neither a tie cell nor a clock"
    }
  }
  item spare_clock_pins_tied $tied/$spares all_or_clocked [expr {$tied + $clocked == $spares}]
  if {$clocked} {
    detail "$clocked spare clock pins on a clock, counted as sinks or gates"
  }
}

finish
