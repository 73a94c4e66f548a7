# CLOCK DEPTH
# The tree builder's depth below a gate follows the size and spread of the
# gate's group, and one-register groups get no tree at all. Every clk sink
# must sit below the same number of buffers and gates, so each branch that is
# shallower than the deepest gets buffers at its top, in front of the loads
# that share its shortfall.
global clock_depth_buffer clock_depth_count
set clock_depth_buffer sg13g2_buf_16
set clock_depth_count 0

proc clock_depth_pass {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  if {![info exists ::clock_depth_pass_cell($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::clock_depth_pass_cell($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [expr {$::clock_depth_pass_cell($name) || [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Loads of a clock net as {iterm child}: child is the output net of a buffer,
# inverter or gate, or empty for a register clock pin
proc clock_depth_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[info exists ::clock_depth_register($iterm)]} {
      lappend loads [list $iterm ""]
    } elseif {[clock_depth_pass $iterm]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads [list $iterm [$output getNet]]
        }
      }
    }
  }
  return $loads
}

# Deepest register below a net, in levels from the clock port
proc clock_depth_deepest {net level} {
  set deepest -1
  foreach load [clock_depth_loads $net] {
    lassign $load iterm child
    if {$child eq ""} {
      set depth $level
    } else {
      set depth [clock_depth_deepest $child [expr {$level + 1}]]
    }
    if {$depth > $deepest} { set deepest $depth }
  }
  set ::clock_depth_below($net) $deepest
  lappend ::clock_depth_levels($net) $level
  return $deepest
}

# The one register below a clock gate that drives nothing else, or empty
proc clock_depth_lone_register {load} {
  lassign $load iterm child
  if {$child eq "" || [[$iterm getInst] findITerm GCLK] eq "NULL"} { return "" }
  set below [clock_depth_loads $child]
  if {[llength $below] != 1} { return "" }
  lassign [lindex $below 0] register grandchild
  if {$grandchild ne ""} { return "" }
  return $register
}

# A chain of buffers at the loads' centre: the first drives the loads, each
# further one the buffer before
proc clock_depth_chain {loads count} {
  global clock_depth_buffer clock_depth_count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set iterm [lindex $load 0]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set location [list [expr {$sx / [llength $loads] / $dbu}] [expr {$sy / [llength $loads] / $dbu}]]
  set input [lindex $loads 0 0]
  for {set step 0} {$step < $count} {incr step} {
    set name clock_depth_$clock_depth_count
    if {$step > 0} {
      set pins [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
    }
    insert_buffer -net [get_nets [[$input getNet] getName]] -load_pins $pins -buffer_cell $clock_depth_buffer \
      -location $location -buffer_name $name -net_name $name
    [$input getNet] setSigType CLOCK
    set buffer [[[$input getNet] getFirstOutput] getInst]
    set input ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    incr clock_depth_count
  }
}

proc clock_depth_pad {net level added target} {
  set groups [dict create]
  foreach load [clock_depth_loads $net] {
    lassign $load iterm child
    if {$child eq ""} {
      set depth $level
    } else {
      set depth $::clock_depth_below($child)
    }
    if {$depth < 0} continue
    set shortfall [expr {$target - $added - $depth}]
    # A lone register's padding goes between its gate and the register, so
    # that the gate drives a buffer as every other gate does. Above the gate,
    # with the register as the gate's only load, the branch was 0.26 to
    # 0.35 ns ahead of the mean (runs/15).
    set register [clock_depth_lone_register $load]
    if {$shortfall > 0 && $register ne ""} {
      clock_depth_chain [list [list $register ""]] $shortfall
      continue
    }
    dict lappend groups $shortfall $load
  }
  dict for {shortfall loads} $groups {
    if {$shortfall > 0} {
      clock_depth_chain $loads $shortfall
    }
    foreach load $loads {
      lassign $load iterm child
      if {$child ne ""} {
        clock_depth_pad $child [expr {$level + 1}] [expr {$added + max($shortfall, 0)}] $target
      }
    }
  }
}

proc clock_depth_equalize {clock} {
  global clock_depth_count
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock depth: no clock port $clock"
  }
  array unset ::clock_depth_register
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set ::clock_depth_register([sta::sta_to_db_pin $pin]) 1
  }
  array unset ::clock_depth_below
  array unset ::clock_depth_levels
  set target [clock_depth_deepest [$port getNet] 0]
  foreach {net levels} [array get ::clock_depth_levels] {
    if {[llength $levels] > 1} {
      error "clock depth: net [$net getName] is reached at levels $levels"
    }
  }
  set before $clock_depth_count
  clock_depth_pad [$port getNet] 0 0 $target
  puts "clock depth: $clock registers padded to $target levels with [expr {$clock_depth_count - $before}] buffers"
}

clock_depth_equalize clk
