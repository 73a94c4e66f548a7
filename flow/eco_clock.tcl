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
