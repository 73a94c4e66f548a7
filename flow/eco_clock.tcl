# CLOCK SINKS OVER THEIR SLEW IN THE ECO
# Sourced by flow/eco.tcl.
source [file join [file dirname [info script]] clock_size.tcl]

# Sign-off holds register clock pins to 150 ps at the typical corner, which
# the flow does not load. On the closing build the one pin over it read 365 ps
# at typical and 625 ps at slow, and pins at 0.25 ns at slow passed, so the
# ECO holds clock sinks to 0.30 ns at slow.
set ::eco_clock_slew 0.30
proc eco_clock_sinks_over {} {
  set over {}
  foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max_rise] > $::eco_clock_slew} {
      lappend over $pin
    }
  }
  return $over
}

# A clock sink over that slew is fed from a copy of its driver, a buffer (or
# an inverter) beside it whose input joins the driver's input, so that the
# sink keeps its depth in the tree. A buffer copy is built as sg13g2_buf_16
# and then sized to its load as the tree's buffers are (flow/clock_size.tcl). A buffer inserted
# between the driver and the sinks took the slow edge away but added a level
# below 68 registers (runs/17, routed trial: 11 to 12 levels). Placed at a
# clock gate, such a buffer brought a lone register 0.20 ns earlier and broke
# the skew limit. Beside the sinks, a copy in the derivative took its input
# from a buffer in the track gap across two SRAMs and brought bank 3's
# capture flops 0.17 ns later, past the spread limit, so the copy stands
# beside the driver that it copies and splits its load. A sink
# behind any other driver (a clock gate, a port) gets the buffer beside it, and
# the ECO prints that it adds a level.
set ::eco_clone_count 0
proc eco_buffer_clock_sinks {} {
  set block [ord::get_db_block]
  set loads [dict create]
  foreach pin [eco_clock_sinks_over] {
    set net [get_nets -of_objects $pin]
    dict lappend loads [get_full_name $net] $pin
  }
  set copies 0
  set inserted 0
  dict for {name pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    }
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set kind ""
    if {$driver ne ""} {
      regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName] -> kind
    }
    if {$kind eq ""} {
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name eco_clock_ -net_name eco_clock_net_
      puts "eco: clock net $name, driven by no buffer or inverter, buffered beside [llength $pins] sinks; they gain a level"
      incr inserted
      continue
    }
    set source [[[$driver getInst] findITerm A] getNet]
    incr ::eco_clone_count
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_${kind}_16] eco_clock_copy_$::eco_clone_count]
    set copy_net [odb::dbNet_create $block eco_clock_copy_net_$::eco_clone_count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    $copy setLocation $driver_x $driver_y
    $copy setPlacementStatus PLACED
    puts "eco: clock net $name, [llength $pins] sinks moved to a copy of [[$driver getInst] getName] at the same depth"
    incr copies
  }
  # Instances and nets made through odb leave the estimator's state behind:
  # the next repair_design stopped with EST-0104. So the placement estimate is
  # made again and, in the ECO, the extracted wires read over it again, as in
  # eco_measure; the copy's net keeps its estimate. Sizing the copies changes
  # masters under those parasitics, which stopped the derivative's first ECO
  # with EST-0104 too, so both are made again after it.
  if {$copies > 0} {
    estimate_parasitics -placement
    set made {}
    for {set index [expr {$::eco_clone_count - $copies + 1}]} {$index <= $::eco_clone_count} {incr index} {
      lappend made [$block findInst eco_clock_copy_$index]
    }
    clock_size_buffers $made
    estimate_parasitics -placement
    if {[info exists ::vtx_corner_spef]} {
      ::vtx_rc::read_scaled $::vtx_corner_spef
    }
  }
  puts "eco: [dict size $loads] clock nets with sinks over $::eco_clock_slew ns: $copies driven by a copy of their driver, $inserted buffered"
}

# EARLY CLOCK LEAVES
# make clock-check holds the spread of clk's late insertion delay over its
# sinks to 0.60 ns at the slow corner on extracted wires (specification,
# Clock tree). The tree gives every sink the same depth, so a branch with
# little wire arrives early: in the derivative of run record 28 the earliest
# sinks (1.788 ns) were u_merge's registers behind clock gates with one or
# two registers, whose buffers drive a few fF, and the latest (2.390 ns) were
# below u_scan's hill gate, whose input net runs 430 um from its driver, and
# the spread read 0.602 ns. A leaf whose sinks all arrive more than
# eco_clock_spread_target before the clock's latest sink takes the delay cell
# in place of its buffer, at the same depth, where its load keeps the delay
# cell's output transition within 0.10 ns at the slow corner from a 0.10 ns
# input transition (the rule of flow/clock_size.tcl; 13 fF from the slow
# Liberty tables). The target leaves 0.10 ns of the limit to the rounds'
# reroutes. On that routed database the rule swapped 9 leaves and the spread
# read 0.521 ns, the pair skew 0.491 ns (make clock-check's script on the
# swapped copy).
set ::eco_clock_spread_clock clk
set ::eco_clock_spread_target 0.50
set ::eco_clock_delay_cell sg13g2_dlygate4sd1_1
set ::eco_clock_delay_cell_load 0.013
proc eco_clock_leaf_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc eco_balance_clock_leaves {} {
  set sinks [all_registers -edge_triggered -clock $::eco_clock_spread_clock -clock_pins]
  if {[llength $sinks] == 0} {
    error "eco: no sinks on clock $::eco_clock_spread_clock"
  }
  set delay_cell [lindex [get_lib_cells */$::eco_clock_delay_cell] 0]
  set swapped 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::find_delays
    set latest ""
    set earliest ""
    set leaf_latest [dict create]
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "eco: no arrival at [get_full_name $pin]"
      }
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
      set driver [eco_clock_leaf_driver $pin]
      if {$driver eq ""} continue
      set name [$driver getName]
      if {![dict exists $leaf_latest $name] || $arrival > [dict get $leaf_latest $name]} {
        dict set leaf_latest $name $arrival
      }
    }
    puts [format "eco: clock %s, late insertion %.3f to %.3f ns, spread %.3f ns" \
      $::eco_clock_spread_clock $earliest $latest [expr {$latest - $earliest}]]
    if {$latest - $earliest <= $::eco_clock_spread_target} break
    set changes 0
    set heavy 0
    dict for {name arrival} $leaf_latest {
      if {$arrival >= $latest - $::eco_clock_spread_target} continue
      set inst [[ord::get_db_block] findInst $name]
      if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || ![clock_size_leaf $inst]} continue
      if {[clock_size_load $inst] > $::eco_clock_delay_cell_load} {
        incr heavy
        continue
      }
      replace_cell [get_cells $name] $delay_cell
      incr changes
    }
    incr swapped $changes
    puts "eco: clock $::eco_clock_spread_clock, $changes early leaves take $::eco_clock_delay_cell, $heavy over its load left"
    if {$changes == 0} break
  }
  # A master changed under the extracted wires stops the next repair_design
  # with EST-0104, as for the copies above, so the estimate is made again and
  # the extracted wires read over it again
  if {$swapped > 0} {
    estimate_parasitics -placement
    if {[info exists ::vtx_corner_spef]} {
      ::vtx_rc::read_scaled $::vtx_corner_spef
    }
  }
  return $swapped
}
