# CLOCK LEAVES SIZED TO THEIR LOAD
# Every clock buffer is built as sg13g2_buf_16. Each leaf, the buffer that
# drives register or SRAM clock pins, is then given the smallest buffer of the
# list below whose output transition at the slow corner, with a 0.10 ns input
# transition, stays within 0.10 ns at the load that it drives (its sink pins
# and the estimated wire). Sized at every level, the first trial tree grew
# from 2.2 to 4.0 ns of insertion and 1.28 ns of spread at the clock tree
# stage: above the leaves the nets are long, and their wire resistance, which
# a lumped load leaves out, slowed the smaller buffers branch by branch. The limits come from
# the slow Liberty tables, derived in the specification under "Clock tree".
# A leaf with eight flop clock pins on a short net drives about 40 fF, so it
# takes a sg13g2_buf_4 at a quarter of the internal energy of a sg13g2_buf_16.
set ::clock_size_list {
  {sg13g2_buf_2  0.026}
  {sg13g2_buf_4  0.048}
  {sg13g2_buf_8  0.105}
  {sg13g2_buf_16 inf}
}
set ::clock_size_names {^(clkbuf_|clkload|clkfan_|clock_depth_|clock_trunk_|eco_clock_)}

proc clock_size_pick {load} {
  foreach entry $::clock_size_list {
    lassign $entry master limit
    if {$limit eq "inf" || $load <= $limit} { return $master }
  }
}

# Load in pF from the current parasitics, of the net that the buffer drives
proc clock_size_load {inst} {
  set scene [sta::cmd_scene]
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set net [get_nets -of_objects $output]
  return [expr {([$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]) * 1e12}]
}

# A buffer's load holds the input pins of the buffers below it, so passes
# repeat until no size changes. Sizes only fall, so the passes end. The
# delays are found before each pass: before a timing graph exists, a net's
# pin capacitance keeps the master that its pins had when it was first read.
proc clock_size_buffers {insts} {
  set changed 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    sta::find_delays
    set changes 0
    foreach inst $insts {
      set old [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_[0-9]+$} $old]} continue
      set new [clock_size_pick [clock_size_load $inst]]
      if {$new eq $old} continue
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
      incr changes
    }
    incr changed $changes
    if {$changes == 0} break
  }
  array set count {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![info exists count($master)]} { set count($master) 0 }
    incr count($master)
  }
  set summary {}
  foreach master [lsort -dictionary [array names count]] {
    lappend summary "$count($master) $master"
  }
  puts "clock size: $changed changes in $pass passes over [llength $insts] clock buffers; [join $summary {, }]"
}

# A leaf drives only register and SRAM clock pins
proc clock_size_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$load getInst] getMaster] getName]]} { return 0 }
    }
    return 1
  }
  return 0
}

proc clock_size_tree {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::clock_size_names [$inst getName]] && [clock_size_leaf $inst]} { lappend insts $inst }
  }
  if {[llength $insts] == 0} {
    error "clock size: no clock buffers"
  }
  clock_size_buffers $insts
}
