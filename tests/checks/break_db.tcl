read_db $::env(VTX_BREAK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(VTX_BREAK)

proc sram {bank buffer} {
  set inst [$::block findInst "g_bank\\\[$bank\\\].u_bank.g_buffer\\\[$buffer\\\].u_sram.u_macro"]
  if {$inst eq "NULL"} {
    error "no SRAM for bank $bank, buffer $buffer"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The flop whose scan input hangs on a net, if any
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Net on a cell's clock input, or on its only input
proc input_net {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Scan flop or scan input port that feeds a scan pin, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne "NULL"} {
      return $port
    }
    set inst [driver $net]
    if {$inst eq "NULL" || [$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    set net [input_net $inst]
  }
  return NULL
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne "NULL"} {
      return [$port getName]
    }
    set inst [driver $net]
    if {$inst eq "NULL"} break
    set net [input_net $inst]
  }
  return ""
}

# Puts a new cell of the given master in front of one input pin
proc insert_before {iterm master name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set location [[$iterm getInst] getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  set net [$iterm getNet]
  set new_net [odb::dbNet_create $::block ${name}_net]
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$::block findNet $supply]
  }
  return $inst
}

switch $fault {
  sram_moved {
    # Bank 1, buffer 0 leaves its row by 20 um
    set inst [sram 1 0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 20 * $dbu}]
    $inst setPlacementStatus FIRM
  }
  sram_flipped {
    # Bank 0, buffer 1 turns its pins away from the channel
    set inst [sram 0 1]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus FIRM
  }
  sram_row_up {
    # Bank 2, buffer 1 goes one standard-cell row north
    set inst [sram 2 1]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $row_height}]
    $inst setPlacementStatus FIRM
  }
  sram_turned {
    # Bank 1, buffer 1 turns to R180 in place, a rotation outside the kit's R0 and MX
    set inst [sram 1 1]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus FIRM
  }
  keepout_removed {
    set box [[sram 2 1] getBBox]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
  pin_moved {
    # trk_valid goes to the north edge
    place_pin -pin_name trk_valid -layer Metal2 -location {900.0 1392.3} -force_to_die_boundary
  }
  pin_wrong_layer {
    # trk_valid keeps its shape on Metal2 in place of its edge's Metal3. The
    # shape is redrawn in the database, because place_pin takes a Metal2 pin
    # to a horizontal edge.
    set bterm [$block findBTerm trk_valid]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer Metal2] {*}$corners
    $pin setPlacementStatus FIRM
  }
  track_pin_out_of_gap {
    # trk_valid stays on the west edge but leaves the portrait's track gap,
    # beside bank 0
    place_pin -pin_name trk_valid -layer Metal3 -location {0.0 300.3} -force_to_die_boundary
  }
  scan_pin_off_chain {
    # scan_in[1] moves 300 um west along the south edge, away from its
    # chain's strip. Its shapes are redrawn in the database, so that layer and
    # size stay as they were.
    set bterm [$block findBTerm {scan_in[1]}]
    if {$bterm eq "NULL"} {
      error "no scan_in\[1\] port"
    }
    set shift [expr {300 * $dbu}]
    foreach pin [$bterm getBPins] {
      set shapes [lmap box [$pin getBoxes] {
        list [$box getTechLayer] [expr {[$box xMin] - $shift}] [$box yMin] [expr {[$box xMax] - $shift}] [$box yMax]
      }]
      if {[lindex $shapes 0 1] < [[$block getDieArea] xMin]} {
        error "scan_in\[1\] would leave the die"
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
      puts [format "scan_in\[1\] moved to x %.2f um" [expr {([lindex $shapes 0 1] + [lindex $shapes 0 3]) / 2.0 / $dbu}]]
    }
  }
  supply_cut {
    # The supplies of every cell are joined first, so the one cut below
    # is the only open pin
    global_connect
    set inst [$block findInst {u_input.trk_ready$_DFF_PN0_}]
    if {$inst eq "NULL"} {
      error "no trk_ready flop"
    }
    [$inst findITerm VDD] disconnect
  }
  chain_cut {
    # The scan input of the 100th flop of chain 3 is left open
    set net [[$block findBTerm {scan_in[3]}] getNet]
    set net [output_net [[lindex [$net getITerms] 0] getInst]]
    for {set i 0} {$i < 100} {incr i} {
      set flop [scan_load $net]
      set net [output_net $flop]
    }
    puts "opening SCD of [$flop getName]"
    [$flop findITerm SCD] disconnect
  }
  chain_end_on_synchronizer {
    # The first stage of the status request synchronizer moves from inside
    # chain 7 to its end, so the chain stays whole
    set first [$block findInst {u_regs.u_status_request_sync.meta$_DFF_PN0_}]
    if {$first eq "NULL"} {
      error "no status request synchronizer"
    }
    set before [[$first findITerm SCD] getNet]
    set after [scan_load [output_net $first]]
    set out_buffer [$block findInst scan_out_buffer_7]
    set last_net [[$out_buffer findITerm A] getNet]
    if {$after eq "NULL" || $out_buffer eq "NULL"} {
      error "synchronizer already ends chain 7"
    }
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect $before
    [$first findITerm SCD] disconnect
    [$first findITerm SCD] connect $last_net
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect [output_net $first]
  }
  chain_wrong_domain {
    # A flop of another clock than chain 0 leaves the middle of its own chain
    # and goes in behind the first flop of chain 0. Placement buffers the scan
    # nets, so the chains are traced back from each scan pin.
    foreach inst [$block getInsts] {
      set pin [$inst findITerm SCD]
      if {$pin eq "NULL"} continue
      set scan_flop($inst) 1
      set source [scan_source $pin]
      if {$source ne "NULL"} {
        set previous($inst) $source
        set next($source) $inst
      }
    }

    set chain {}
    set item [$block findBTerm {scan_in[0]}]
    while {[info exists next($item)] && [llength $chain] <= [array size next]} {
      set item $next($item)
      lappend chain $item
    }
    if {[llength $chain] < 2} {
      error "chain 0 holds [llength $chain] flops"
    }
    lassign $chain first second
    set clock [clock_port [$first findITerm CLK]]

    set flop NULL
    foreach inst [$block getInsts] {
      if {![info exists previous($inst)] || ![info exists next($inst)]} continue
      if {![info exists scan_flop($previous($inst))]} continue
      set other_clock [clock_port [$inst findITerm CLK]]
      if {$other_clock ne "" && $other_clock ne $clock} {
        set flop $inst
        break
      }
    }
    if {$flop eq "NULL"} {
      error "no flop of a clock other than $clock inside a chain"
    }

    set after $next($flop)
    set before_net [[$flop findITerm SCD] getNet]
    set second_net [[$second findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect $before_net
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $second_net
    [$second findITerm SCD] disconnect
    [$second findITerm SCD] connect [output_net $flop]
    puts "moved [$flop getName] ($other_clock) behind [$first getName] ($clock) in chain 0"
  }
  clock_delay {
    # Four delay cells in front of one SRAM clock pin
    set pin [[sram 3 1] findITerm A_CLK]
    for {set i 0} {$i < 4} {incr i} {
      insert_before $pin sg13g2_dlygate4sd3_1 clock_delay_$i
    }
  }
  hold_buffers {
    # A resizer-style hold buffer in front of every flop's D input
    set count 0
    foreach inst [$block getInsts] {
      set d [$inst findITerm D]
      if {[$inst findITerm SCD] eq "NULL" || $d eq "NULL" || [$d getNet] eq "NULL"} continue
      insert_before $d sg13g2_buf_4 hold[expr {900000 + [incr count]}]
    }
    puts "hold buffers added: $count"
  }
  delay_cells {
    # Delay cells under names of no convention, in front of every flop's D input
    set count 0
    foreach inst [$block getInsts] {
      set d [$inst findITerm D]
      if {[$inst findITerm SCD] eq "NULL" || $d eq "NULL" || [$d getNet] eq "NULL"} continue
      insert_before $d sg13g2_dlygate4sd3_1 eco_delay_[incr count]
    }
    puts "delay cells added: $count"
  }
  cells_added {
    # A buffer in front of every flop's D and scan input pin
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] eq "NULL"} continue
      foreach pin {D SCD} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} continue
        insert_before $iterm sg13g2_buf_1 extra_[incr count]
      }
    }
    puts "buffers added: $count"
  }
  spare_removed {
    # The first spare cell by name goes, its tie nets stay. Its dont_touch is
    # cleared first, because the database refuses to delete it otherwise.
    set spares [lsort [lmap inst [$block getInsts] {
      if {![regexp {^spare_c[0-9]+_} [$inst getName]] || [regexp {^sg13g2_tie} [[$inst getMaster] getName]]} continue
      $inst getName
    }]]
    if {[llength $spares] == 0} {
      error "no spare cell"
    }
    puts "removing [lindex $spares 0]"
    set inst [$block findInst [lindex $spares 0]]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(VTX_BREAK_OUT)
puts "wrote $::env(VTX_BREAK_OUT) with fault $fault"
