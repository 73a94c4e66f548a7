# INPUTS
foreach name {VTX_CHECK_DB VTX_CELL_CLASSES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "cell_classes: $name is not set"
    exit 1
  }
}
if {[catch {read_db $::env(VTX_CHECK_DB)} message]} {
  puts stderr "cell_classes: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts stderr "cell_classes: no instances in $::env(VTX_CHECK_DB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# UNIT OF A NAME
# Flat synthesis keeps the module path in register, tie and clock gate names,
# and the tree builder copies it into the names of the buffers below a gate
set unit_pattern {(?:^|[^a-z])(u_input|u_kernel|u_scan|u_peak_list|u_merge|u_output|u_regs|u_reset_sync)[._]|g_bank\\?\[?_?([0-3])}
proc name_unit {name} {
  if {![regexp $::unit_pattern $name -> module bank]} { return "" }
  if {$module ne ""} { return [string range $module 2 end] }
  return bank$bank
}

# CLASSES
# Cells that repair_design and repair_timing insert are named after the
# repair: place (timing-driven global placement), wire, fanout, load_slew,
# max_cap, rebuffer, split, input and output (port buffers), eco_slew_
set repair_pattern {^(place|wire|fanout|load_slew|max_cap|rebuffer|split|input|output|eco_slew_)[0-9]}
set clock_pattern {^(clkbuf_|clkload|clkfan_|clock_depth_|clock_trunk_|clock_hclk_port|eco_clock_copy_)}
set physical 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  if {[$master isBlock]} continue
  if {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [regexp {fill|decap|tap} $cell]} {
    incr physical
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    # Spare cells and the tie cells that hold their inputs serve no function
    # until an ECO connects them, so they are counted apart from the logic
    set class [expr {[regexp {^sg13g2_tie(hi|lo)} $cell] ? "spare_tie" : "spare"}]
  } elseif {[regexp {^sg13g2_tie(hi|lo)} $cell]} {
    set class tie
  } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
    set class clock_gate
  } elseif {[regexp $clock_pattern $name]} {
    set class clock_tree
  } elseif {[regexp {^hold[0-9]} $name]} {
    set class hold
  } elseif {[regexp {^scan_(in|out)_buffer_} $name]} {
    set class scan
  } elseif {[regexp $repair_pattern $name]} {
    set class repair
  } elseif {[regexp {^sg13g2_s?df|^sg13g2_dl} $cell]} {
    set class register
  } elseif {[string match eco_taps_* $name]} {
    # The tap ECO's own cells, its fanout buffers among them
    set class logic
  } elseif {[regexp {^sg13g2_(buf|inv)_} $cell] && ![regexp {^_[0-9]+_$} $name]} {
    # A buffer or inverter under a name that no rule above knows
    puts stderr "cell_classes: unknown inserted cell $name ($cell)"
    exit 1
  } else {
    set class logic
  }
  set class_of($inst) $class
  set area_of($inst) [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set unit_of($inst) [name_unit $name]
  if {$class in {spare spare_tie}} {
    set unit_of($inst) top
  }
  lappend cells $inst
}

# CONNECTIONS
# Cells added in layout are seen through, so that each cell of the netlist
# finds the netlist cells that drive it and that it drives
proc added {inst} {
  expr {[info exists ::class_of($inst)] && $::class_of($inst) in {repair hold clock_tree scan}}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc root_driver {net} {
  if {[info exists ::root_memo($net)]} { return $::root_memo($net) }
  set driver [net_driver $net]
  set ::root_memo($net) $driver
  if {$driver ne "" && [added $driver]} {
    set ::root_memo($net) ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
        set ::root_memo($net) [root_driver [$iterm getNet]]
        break
      }
    }
  }
  return $::root_memo($net)
}
proc final_loads {net} {
  if {[info exists ::loads_memo($net)]} { return $::loads_memo($net) }
  set ::loads_memo($net) {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[added $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[final_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $inst
    }
  }
  set ::loads_memo($net) $loads
  return $loads
}
proc block_unit {inst} {
  if {[info exists ::unit_of($inst)]} { return $::unit_of($inst) }
  return [name_unit [$inst getName]]
}
foreach inst $cells {
  set fanin($inst) {}
  set fanout($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      lappend fanout($inst) {*}[final_loads $net]
    } elseif {[$iterm isInputSignal]} {
      set driver [root_driver $net]
      if {$driver ne ""} { lappend fanin($inst) $driver }
    }
  }
}

# UNIT OF THE SYNTHESIZED LOGIC
# Logic takes the unit most common among the netlist cells it drives, rounds
# repeated so that a cone takes the unit of the registers it feeds. Logic that
# drives only ports or unnamed cells then takes the unit of its drivers.
proc vote {inst neighbours} {
  set count [dict create]
  foreach other $neighbours {
    set unit [block_unit $other]
    if {$unit ne ""} { dict incr count $unit }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $count]] {
    if {[dict get $count $unit] > $most} {
      set best $unit
      set most [dict get $count $unit]
    }
  }
  return $best
}
set open_logic {}
foreach inst $cells {
  if {$unit_of($inst) eq "" && ![added $inst]} { lappend open_logic $inst }
}
foreach direction {fanout fanin} {
  set changed 1
  while {$changed && [llength $open_logic]} {
    set changed 0
    set found {}
    set still {}
    foreach inst $open_logic {
      set unit [vote $inst [set ${direction}($inst)]]
      if {$unit eq ""} {
        lappend still $inst
      } else {
        lappend found [list $inst $unit]
      }
    }
    foreach pair $found {
      set unit_of([lindex $pair 0]) [lindex $pair 1]
      set changed 1
    }
    set open_logic $still
  }
}
foreach inst $open_logic { set unit_of($inst) top }

# UNIT OF THE ADDED CELLS
# Buffers, hold cells and clock cells added in layout take the unit of the
# netlist cell that drives them; the clock root and trunk have none and count
# as clock, and a port's buffers take the unit most common among their loads
foreach inst $cells {
  if {![added $inst] || $unit_of($inst) ne ""} continue
  set unit ""
  set driver [lindex $fanin($inst) 0]
  if {$driver ne ""} { set unit [block_unit $driver] }
  if {$unit eq "" && $class_of($inst) eq "clock_tree"} { set unit clock }
  if {$unit eq ""} { set unit [vote $inst $fanout($inst)] }
  if {$unit eq ""} { set unit top }
  set unit_of($inst) $unit
}
foreach inst $cells {
  if {$unit_of($inst) eq "" && $class_of($inst) eq "clock_tree"} { set unit_of($inst) clock }
}

# TABLE
set classes {logic register tie clock_gate clock_tree repair hold scan spare spare_tie}
set units {input kernel bank0 bank1 bank2 bank3 scan peak_list merge output regs reset_sync clock top}
set count [dict create]
set area [dict create]
foreach inst $cells {
  set key [list $class_of($inst) $unit_of($inst)]
  if {$unit_of($inst) ni $units} {
    puts stderr "cell_classes: [$inst getName] has unit $unit_of($inst)"
    exit 1
  }
  dict incr count $key
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $area_of($inst)}]
}

set out [open $::env(VTX_CELL_CLASSES) w]
puts $out "# Generated by scripts/cell_classes.tcl from $::env(VTX_CHECK_DB)"
foreach {title table format} [list "standard cells" $count %d "area um2" $area %.0f] {
  puts $out ""
  puts $out "$title"
  set line [format %-11s class]
  foreach unit [concat $units total] { append line [format " %10s" $unit] }
  puts $out $line
  set column_total [dict create]
  foreach class [concat $classes total] {
    set line [format %-11s $class]
    set row_total 0
    foreach unit $units {
      if {$class eq "total"} {
        set value [expr {[dict exists $column_total $unit] ? [dict get $column_total $unit] : 0}]
      } else {
        set value [expr {[dict exists $table [list $class $unit]] ? [dict get $table [list $class $unit]] : 0}]
        dict set column_total $unit [expr {([dict exists $column_total $unit] ? [dict get $column_total $unit] : 0) + $value}]
      }
      set row_total [expr {$row_total + $value}]
      append line [format " %10s" [format $format $value]]
    }
    append line [format " %10s" [format $format $row_total]]
    puts $out $line
  }
}
close $out

# Cell list on request
if {[info exists ::env(VTX_CELL_LIST)] && $::env(VTX_CELL_LIST) ne ""} {
  set out [open $::env(VTX_CELL_LIST) w]
  puts $out "instance,cell,class,unit"
  foreach inst $cells {
    puts $out "[$inst getName],[[$inst getMaster] getName],$class_of($inst),$unit_of($inst)"
  }
  close $out
}

# The total is that of check_utilization's standard cells
puts "cell_classes: [llength $cells] standard cells, $physical physical-only, written to $::env(VTX_CELL_CLASSES)"
