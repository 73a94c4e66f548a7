# TARGETS
# Outline, bands and keep-out of the floorplan plan of each layout. The check
# keeps its own copy, so that a drift of the flow settings shows up here as a
# failure. A flow variant names its layout in VTX_LAYOUT.
set layout [expr {[info exists ::env(VTX_LAYOUT)] ? $::env(VTX_LAYOUT) : "landscape"}]
set utilization_tolerance 1.0               ;# percent points
set aspect_tolerance 0.02                   ;# relative
set min_keepout 5.0                         ;# um on every SRAM side off the core edge
set corner_reach 100.0                      ;# um from the southwest corner for clk and rst_n
set scan_pin_reach 20.0                     ;# um past the flops of a clk chain, either side
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set min_layer Metal2
set max_layer Metal5
# Signal pin layer of each die edge in the release 2.0 abstract, which both
# layouts keep
array set edge_layer {west Metal3 east Metal3 north Metal2 south Metal2}

switch -- $layout {
  landscape {
    set target_utilization 53.0             ;# percent
    set target_aspect 1.3
    set south_band 60.0                     ;# um, core edge to the row 0 SRAMs
    set channel_band 100.0                  ;# um, sized to the bank logic (run record 04)
    set north_band 60.0
  }
  portrait {
    set target_utilization 52.98
    set target_aspect [expr {1.0 / 1.3}]
    set south_band 60.0                     ;# um, core edge to bank 0, buffer 0
    set channel_band 100.0                  ;# um, between the two SRAMs of a bank
    set back_band 10.0                      ;# um, banks 0 and 1, banks 2 and 3, two keep-outs
    set track_band 80.0                     ;# um, banks 1 and 2, the track port's gap
    set min_north_band 60.0
  }
}

# RESULTS
set check_name check_floorplan
source [file join [file dirname [info script]] check_results.tcl]


proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# INPUTS
foreach name {VTX_CHECK_DB LIB_FILES VTX_BUILD} {
  if {![info exists ::env($name)]} {
    item input_$name unset - 0
    finish
  }
}
if {$layout ni {landscape portrait}} {
  item input_VTX_LAYOUT $layout landscape_or_portrait 0
  finish
}
if {[info exists ::env(VTX_CHECK_OUTLINE)]} {
  set outline_file $::env(VTX_CHECK_OUTLINE)
} else {
  set outline_file [file normalize [file join [file dirname [info script]] .. flow outline.mk]]
}
set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]

if {[catch {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(VTX_CHECK_DB)
} message]} {
  item read_database error - 0
  detail $message
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  item read_database no_rows - 0
  finish
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# OUTLINE
guarded starting_utilization {
  set outline [open $outline_file]
  while {[gets $outline line] >= 0} {
    if {[regexp {^\s*export\s+(VTX_CELL_AREA|VTX_SRAM_AREA)\s*=\s*([0-9.eE+-]+)\s*$} $line -> name value]} {
      set synthesized($name) $value
    }
  }
  close $outline
  foreach name {VTX_CELL_AREA VTX_SRAM_AREA} {
    if {![info exists synthesized($name)]} {
      error "$name missing from $outline_file"
    }
  }
  set utilization [expr {100.0 * ($synthesized(VTX_CELL_AREA) + $synthesized(VTX_SRAM_AREA)) / ($core_width * $core_height)}]
  item starting_utilization [format %.2f $utilization] \
    [format %.2f..%.2f [expr {$target_utilization - $utilization_tolerance}] [expr {$target_utilization + $utilization_tolerance}]] \
    [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
}

guarded aspect {
  set limit [format %.3f..%.3f [expr {$target_aspect * (1 - $aspect_tolerance)}] [expr {$target_aspect * (1 + $aspect_tolerance)}]]
  set aspect [expr {$core_width / $core_height}]
  item core_aspect [format %.3f $aspect] $limit [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  item die_aspect [format %.3f $aspect] $limit [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}]
}

# SRAM PLACEMENT
# Lower left corner (um) and orientation of each SRAM in the plan, by
# "bank,buffer".
# Landscape: bank b sits in row b, buffer 0 flush with the west core edge and
# buffer 1 with the east edge. Rows 0 and 2 face their pins up (MX), rows 1
# and 3 down (R0).
# Portrait: one column flush with the west core edge, from south bank 0 to
# bank 3, buffer 0 (MX) below its bank's channel and buffer 1 (R0) above it.
# The floorplan snaps every lower edge to the nearest row, each one measured
# from the snapped edge below, and so does this copy.
proc plan_places {} {
  global layout core_lx core_ly core_ux core_height sram_width sram_height row_height
  global south_band channel_band
  set places [dict create]
  if {$layout eq "landscape"} {
    global north_band
    set row_edge(0) $south_band
    set row_edge(1) [expr {$south_band + $sram_height + $channel_band}]
    set row_edge(2) [expr {$core_height - $north_band - 2 * $sram_height - $channel_band}]
    set row_edge(3) [expr {$core_height - $north_band - $sram_height}]
    array set row_orientation {0 MX 1 R0 2 MX 3 R0}
    foreach bank {0 1 2 3} {
      dict set places $bank,0 [list $core_lx [expr {$core_ly + $row_edge($bank)}] $row_orientation($bank)]
      dict set places $bank,1 [list [expr {$core_ux - $sram_width}] [expr {$core_ly + $row_edge($bank)}] $row_orientation($bank)]
    }
    return $places
  }

  global back_band track_band
  set edge $south_band
  foreach bank {0 1 2 3} {
    foreach buffer {0 1} orientation {MX R0} {
      set y [expr {$core_ly + round($edge / $row_height) * $row_height}]
      dict set places $bank,$buffer [list $core_lx $y $orientation]
      if {$buffer == 0} {
        set band $channel_band
      } elseif {$bank == 1} {
        set band $track_band
      } else {
        set band $back_band
      }
      set edge [expr {$y - $core_ly + $sram_height + $band}]
    }
  }
  return $places
}
array set orientation_limit {landscape MX_R0_MX_R0 portrait buffer0_MX_buffer1_R0}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
item sram_count [llength $srams] ==8 [expr {[llength $srams] == 8}]

guarded sram_placement {
  set sram_width [um [[[ord::get_db] findMaster $sram_master] getWidth]]
  set sram_height [um [[[ord::get_db] findMaster $sram_master] getHeight]]
  set places [plan_places]
  set fixed 0
  set oriented 0
  set column_error 0.0
  set row_error 0.0
  set seen {}
  foreach inst $srams {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\].*g_buffer\\?\[(\d+)\\?\]} $name -> bank buffer] || $bank > 3 || $buffer > 1} {
      error "cannot tell bank and buffer of $name"
    }
    if {"$bank,$buffer" in $seen} {
      error "two SRAMs for bank $bank, buffer $buffer"
    }
    lappend seen "$bank,$buffer"
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set lower($bank,$buffer) $y
    set upper($bank,$buffer) [um [$box yMax]]
    set status [$inst getPlacementStatus]
    set orientation [$inst getOrient]
    lassign [dict get $places $bank,$buffer] expected_x expected_y expected_orientation
    set dx [expr {abs($x - $expected_x)}]
    set dy [expr {abs($y - $expected_y)}]
    set column_error [expr {max($column_error, $dx)}]
    set row_error [expr {max($row_error, $dy)}]
    if {$status in {FIRM LOCKED}} {
      incr fixed
    }
    if {$orientation eq $expected_orientation} {
      incr oriented
    }
    if {$status ni {FIRM LOCKED} || $orientation ne $expected_orientation || $dx > $site_width || $dy > $row_height / 2 + 0.005} {
      detail [format "bank %d buffer %d: %s at (%.2f, %.2f) %s, plan (%.2f, %.2f) %s" \
        $bank $buffer $status $x $y $orientation $expected_x $expected_y $expected_orientation]
    }
  }
  item sram_fixed $fixed/[llength $srams] FIRM_or_LOCKED [expr {$fixed == 8 && [llength $srams] == 8}]
  item sram_column_error_um [format %.2f $column_error] [format <=%.2f $site_width] [expr {$column_error <= $site_width}]
  # Rows snap to the nearest standard-cell row
  set row_limit [expr {$row_height / 2 + 0.005}]
  item sram_row_error_um [format %.2f $row_error] [format <=%.2f $row_limit] [expr {$row_error <= $row_limit}]
  item sram_orientation $oriented/[llength $srams] $orientation_limit($layout) [expr {$oriented == 8 && [llength $srams] == 8}]

  # BANDS OF THE COLUMN
  # Each band is the plan's within the half row that snapping may add or take
  if {$layout eq "portrait"} {
    if {[llength $seen] != 8} {
      error "bands need all eight SRAMs, found [llength $seen]"
    }
    set bands [dict create \
      sram_south_band_um [list $south_band [expr {$lower(0,0) - $core_ly}]] \
      sram_channel_um [list $channel_band {*}[lmap bank {0 1 2 3} {expr {$lower($bank,1) - $upper($bank,0)}}]] \
      sram_back_to_back_um [list $back_band [expr {$lower(1,0) - $upper(0,1)}] [expr {$lower(3,0) - $upper(2,1)}]] \
      sram_track_gap_um [list $track_band [expr {$lower(2,0) - $upper(1,1)}]]]
    dict for {name values} $bands {
      set values [lassign $values target]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set figure [expr {[llength $values] > 1 ? [format %.2f..%.2f $low $high] : [format %.2f $low]}]
      item $name $figure [format %.2f..%.2f [expr {$target - $row_limit}] [expr {$target + $row_limit}]] \
        [expr {$low >= $target - $row_limit && $high <= $target + $row_limit}]
    }
    set north [expr {$core_uy - $upper(3,1)}]
    item sram_north_band_um [format %.2f $north] [format >=%.2f $min_north_band] [expr {$north >= $min_north_band}]
  }
}

guarded sram_legal {
  set outside 0
  set overlaps 0
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
      detail "[$inst getName] leaves the core"
    }
  }
  for {set i 0} {$i < [llength $srams]} {incr i} {
    set a [[lindex $srams $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
      set b [[lindex $srams $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr overlaps
        detail "[[lindex $srams $i] getName] overlaps [[lindex $srams $j] getName]"
      }
    }
  }
  item sram_outside_core $outside ==0 [expr {$outside == 0}]
  item sram_overlaps $overlaps ==0 [expr {$overlaps == 0}]
}

# The placer's own legality check covers the standard cells against the rows,
# each other and the SRAMs
guarded placement_legal {
  if {[catch {check_placement} message]} {
    item placement_legal violations none 0
    detail $message
  } else {
    item placement_legal clean none 1
  }
}

guarded unplaced {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
      if {$unplaced <= 10} {
        detail "[$inst getName] is not placed"
      }
    }
  }
  item unplaced_instances $unplaced ==0 [expr {$unplaced == 0}]
}

# KEEP-OUTS
# A hard placement blockage or a halo must clear min_keepout on every side of
# an SRAM that is off the core edge. A gap narrower than a site or a row
# counts as flush, because no cell fits into it.
guarded keepouts {
  set keepout [expr {round($min_keepout * $dbu)}]
  set site_dbu [$site getWidth]
  set row_dbu [$site getHeight]
  set smallest ""
  set short 0
  foreach inst $srams {
    set box [$inst getBBox]
    set best -1
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set area [$blockage getBBox]
      if {[$area xMin] > [$box xMin] || [$area yMin] > [$box yMin] || [$area xMax] < [$box xMax] || [$area yMax] < [$box yMax]} continue
      set margins {}
      if {[$box xMin] - [$core xMin] >= $site_dbu} { lappend margins [expr {[$box xMin] - [$area xMin]}] }
      if {[$core xMax] - [$box xMax] >= $site_dbu} { lappend margins [expr {[$area xMax] - [$box xMax]}] }
      if {[$box yMin] - [$core yMin] >= $row_dbu} { lappend margins [expr {[$box yMin] - [$area yMin]}] }
      if {[$core yMax] - [$box yMax] >= $row_dbu} { lappend margins [expr {[$area yMax] - [$box yMax]}] }
      set best [expr {max($best, [tcl::mathfunc::min {*}$margins])}]
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set best [expr {max($best, min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]))}]
    }
    if {$best < $keepout} {
      incr short
      detail [format "%s: keep-out %s" [$inst getName] [expr {$best < 0 ? "missing" : [format "%.2f um" [um $best]]}]]
    }
    if {$smallest eq "" || $best < $smallest} {
      set smallest $best
    }
  }
  if {$smallest eq ""} {
    item sram_keepout_um none [format >=%.2f $min_keepout] 0
  } else {
    set figure missing
    if {$smallest >= 0} {
      set figure [format %.2f [um $smallest]]
    }
    item sram_keepout_um $figure [format >=%.2f $min_keepout] [expr {$short == 0 && [llength $srams] == 8}]
  }
}

# PIN SIDES
guarded pin_sides {
  set sram_width [um [[[ord::get_db] findMaster $sram_master] getWidth]]
  set sram_height [um [[[ord::get_db] findMaster $sram_master] getHeight]]
  if {$layout eq "landscape"} {
    set spine_lx [expr {$core_lx + $sram_width}]
    set spine_ux [expr {$core_ux - $sram_width}]
  } else {
    # AHB pins over the strip east of the column and its keep-out, track
    # pins between bank 1's upper SRAM and bank 2's lower one
    set strip_lx [expr {$core_lx + $sram_width + $min_keepout}]
    set places [plan_places]
    set gap_ly [expr {[lindex [dict get $places 1,1] 1] + $sram_height}]
    set gap_uy [lindex [dict get $places 2,0] 1]
  }
  set die_lx [um [$die xMin]]
  set die_ly [um [$die yMin]]
  set die_ux [um [$die xMax]]
  set die_uy [um [$die yMax]]
  set total [dict create track 0 result 0 ahb 0 clock 0 test 0]
  set wrong [dict create track 0 result 0 ahb 0 clock 0 test 0]
  set strays 0
  set layer_total 0
  set layer_wrong 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
      trk_*   { set interface track }
      res_*   { set interface result }
      h*      { set interface ahb }
      clk - rst_n { set interface clock }
      scan_* - test_mode { set interface test }
      default {
        incr strays
        detail "$name belongs to no interface"
        continue
      }
    }
    dict incr total $interface
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    incr layer_total
    if {[llength $boxes] == 0} {
      dict incr wrong $interface
      incr layer_wrong
      detail "$name has no pin shape"
      continue
    }
    set box [lindex $boxes 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sides {}
    if {[um [$box xMin]] <= $die_lx} { lappend sides west }
    if {[um [$box xMax]] >= $die_ux} { lappend sides east }
    if {[um [$box yMin]] <= $die_ly} { lappend sides south }
    if {[um [$box yMax]] >= $die_uy} { lappend sides north }

    set edge [lindex $sides 0]
    foreach shape $boxes {
      set layer [[$shape getTechLayer] getName]
      if {$edge eq "" || $layer ne $edge_layer($edge)} {
        incr layer_wrong
        detail [format "%s on %s at the %s" $name $layer [expr {$edge eq "" ? "no edge" : "$edge edge"}]]
        break
      }
    }

    switch $interface {
      track  {
        set ok [expr {"west" in $sides}]
        if {$layout eq "portrait"} {
          set ok [expr {$ok && [um [$box yMin]] >= $gap_ly && [um [$box yMax]] <= $gap_uy}]
        }
      }
      result { set ok [expr {"east" in $sides}] }
      ahb    {
        if {$layout eq "landscape"} {
          set ok [expr {"north" in $sides && $x > $spine_lx && $x < $spine_ux}]
        } else {
          set ok [expr {"north" in $sides && $x > $strip_lx && $x < $core_ux}]
        }
      }
      clock  {
        set ok [expr {("south" in $sides && $x - $die_lx <= $corner_reach)
                      || ("west" in $sides && $y - $die_ly <= $corner_reach)}]
      }
      test   { set ok [expr {"south" in $sides}] }
    }
    if {!$ok} {
      dict incr wrong $interface
      detail [format "%s at (%.2f, %.2f) on %s" $name $x $y [expr {[llength $sides] ? [join $sides /] : "no edge"}]]
    }
  }
  set limits [dict create track west result east ahb north_over_spine clock southwest test south]
  if {$layout eq "portrait"} {
    dict set limits track west_in_track_gap
    dict set limits ahb north_over_strip
  }
  dict for {interface limit} $limits {
    set count [dict get $total $interface]
    set good [expr {$count - [dict get $wrong $interface]}]
    item pins_$interface $good/$count $limit [expr {$count > 0 && $good == $count}]
  }
  item pins_without_interface $strays ==0 [expr {$strays == 0}]
  set good [expr {$layer_total - $layer_wrong}]
  item pins_edge_layer $good/$layer_total [join [lmap edge {west east north south} {format %s_%s $edge $edge_layer($edge)}] _] \
    [expr {$layer_total > 0 && $layer_wrong == 0}]
}

# ROUTING LAYERS
guarded routing_layers {
  set settings {}
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    lappend settings [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
  }
  item routing_layers [join $settings -] $min_layer-$max_layer [expr {$settings eq [list $min_layer $max_layer]}]

  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $min_layer] getRoutingLevel]
  set high [[$tech findLayer $max_layer] getRoutingLevel]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < $low || $level > $high} {
          incr outside
          detail "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  item signal_pin_layers_outside $outside ==0 [expr {$outside == 0}]

  # TopMetal2 is left to the chip
  set top [$tech findLayer TopMetal2]
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {$layer eq $top} { incr shapes }
      }
    }
  }
  item topmetal2_shapes $shapes ==0 [expr {$shapes == 0}]
}

# SUPPLY PINS
guarded supply_pins {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          detail "[$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "unconnected" : "on [$net getName]"}]"
        }
      }
    }
  }
  item supply_pins_open $open ==0 [expr {$open == 0}]
}

# SCAN CHAINS
proc is_buffer {master} {
  set name [$master getName]
  if {![info exists ::buffer_cell($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set ::buffer_cell($name) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $::buffer_cell($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net seen through buffers, as {pin iterm} or {port bterm}
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[loads $next]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists ::clock_port_of($key)]} break
    lappend path $key
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [list port [$bterm getName]] }
    }
    if {$driver ne ""} {
      set ::clock_port_of($key) [lindex $driver 1]
      break
    }
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source [$candidate getInst] }
    }
    if {$source eq "NULL"} {
      set ::clock_port_of($key) undriven
      break
    }
    set inputs {}
    set clock_input NULL
    foreach candidate [$source getITerms] {
      if {![$candidate isInputSignal] && [[$candidate getMTerm] getSigType] ne "CLOCK"} continue
      if {[[$candidate getMTerm] getIoType] ne "INPUT"} continue
      lappend inputs $candidate
      if {[[$candidate getMTerm] getSigType] eq "CLOCK"} { set clock_input $candidate }
    }
    if {$clock_input eq "NULL" && [llength $inputs] == 1} {
      set clock_input [lindex $inputs 0]
    }
    if {$clock_input eq "NULL"} {
      set ::clock_port_of($key) "logic:[$source getName]"
      break
    }
    set net [$clock_input getNet]
  }
  if {$net eq "NULL"} {
    set result unconnected
  } else {
    set result $::clock_port_of([$net getName])
  }
  foreach key $path {
    set ::clock_port_of($key) $result
  }
  return $result
}

# First stages of the synchronizers, by instance name from the RTL: the
# register of vtx_sync that samples its d input, in every vtx_sync instance
set first_stages {}
guarded synchronizer_stages {
  set source [open $rtl_dir/vtx_sync.sv]
  set text [read $source]
  close $source
  if {![regexp {(\w+)\s*<=\s*d\s*;} $text -> first_register]} {
    error "no register samples d in vtx_sync.sv"
  }
  set sync_names {}
  foreach file [glob -directory $rtl_dir *.sv] {
    set source [open $file]
    set text [read $source]
    close $source
    foreach {-> name} [regexp -all -inline {\mvtx_sync\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
      lappend sync_names $name
    }
  }
  if {[llength $sync_names] == 0} {
    error "no vtx_sync instance in the RTL"
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    foreach name $sync_names {
      if {[regexp [format {(^|\.)%s\.%s(\$|\\?\[|$)} $name $first_register] [$inst getName]]} {
        lappend first_stages $inst
        break
      }
    }
  }
  item synchronizer_first_stages [llength $first_stages] ">=[llength [lsort -unique $sync_names]]" \
    [expr {[llength $first_stages] >= [llength [lsort -unique $sync_names]]}]
}

guarded scan_chains {
  # Spare flops hold SCE and SCD at a tie cell and must stay off the chains
  set scan_flops {}
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      lappend scan_flops $inst
    }
  }
  foreach inst [concat $scan_flops $spare_flops] {
    set chain_of($inst) {}
  }
  set ends_on_first_stage 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "clk" : "hclk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set chain_flops($chain) {}
    set chain_whole($chain) 0
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      item scan_chain_$chain no_ports $clock 0
      continue
    }
    set net [$scan_in getNet]
    set order {}
    set problem ""
    while {$problem eq ""} {
      set next {}
      set reached_out 0
      foreach load [loads $net] {
        lassign $load kind object
        if {$kind eq "port"} {
          if {$object eq $scan_out} {
            set reached_out 1
          } elseif {[string match scan_out* [$object getName]]} {
            set problem "reaches [$object getName]"
          }
        } elseif {[[$object getMTerm] getName] eq "SCD"} {
          lappend next [$object getInst]
        }
      }
      if {$problem ne ""} break
      if {$reached_out && [llength $next] == 0} break
      if {[llength $next] != 1} {
        set from [expr {[llength $order] ? [[lindex $order end] getName] : "scan_in\[$chain\]"}]
        set problem [expr {[llength $next] ? "forks after $from" : "ends after $from"}]
        break
      }
      set inst [lindex $next 0]
      if {[llength $chain_of($inst)]} {
        set problem "loops at [$inst getName]"
        break
      }
      lappend chain_of($inst) $chain
      lappend order $inst
      set net [output_net $inst]
      if {$net eq "NULL"} {
        set problem "ends at [$inst getName], Q unconnected"
      }
    }
    set foreign 0
    foreach inst $order {
      set port [clock_port [$inst findITerm CLK]]
      if {$port ne $clock} {
        incr foreign
        if {$foreign <= 5} {
          detail "chain $chain: [$inst getName] clocked from $port"
        }
      }
    }
    foreach inst [lsort -unique [list [lindex $order 0] [lindex $order end]]] {
      if {$inst ne "" && $inst in $first_stages} {
        incr ends_on_first_stage
        detail "chain $chain ends on synchronizer first stage [$inst getName]"
      }
    }
    if {$problem ne ""} {
      detail "chain $chain $problem"
    }
    if {$foreign} {
      detail "chain $chain: $foreign flops not on $clock"
    }
    set chain_flops($chain) $order
    set chain_whole($chain) [expr {$problem eq "" && [llength $order] > 0}]
    item scan_chain_$chain [llength $order] ${clock}_only [expr {$problem eq "" && $foreign == 0 && [llength $order] > 0}]
  }

  set missing 0
  foreach inst $scan_flops {
    if {[llength $chain_of($inst)] == 0} {
      incr missing
      if {$missing <= 10} {
        detail "[$inst getName] is on no chain"
      }
    }
  }
  set count [llength $scan_flops]
  item scan_flops_on_chains [expr {$count - $missing}]/$count all [expr {$count > 0 && $missing == 0}]
  item scan_chain_ends_on_synchronizer $ends_on_first_stage ==0 [expr {$ends_on_first_stage == 0}]

  set spares_on_chains 0
  foreach inst $spare_flops {
    if {[llength $chain_of($inst)]} {
      incr spares_on_chains
      if {$spares_on_chains <= 10} {
        detail "spare [$inst getName] is on chain [lindex $chain_of($inst) 0]"
      }
    }
  }
  item spare_flops_on_chains $spares_on_chains ==0 [expr {$spares_on_chains == 0}]
  detail "[llength $spare_flops] spare flops"
}

# SCAN PINS UNDER THEIR CHAINS
# Each clk chain covers a strip of the die by x, and its two pins must lie on
# the south edge below it. Chain 7 takes every hclk flop wherever it is
# placed, so it has no strip and is reported only.
# The landscape's figures are printed but not held. Its pins are those of the
# release 1.1 abstract, to which the chip is routed, and the pairs of chains 1
# and 2 lie west of the strips that release 2.0 stitched.
guarded scan_pins_under_chains {
  set die_ly [um [$die yMin]]
  set held 0
  set lines {}
  for {set chain 0} {$chain < 8} {incr chain} {
    if {![info exists chain_flops($chain)] || [llength $chain_flops($chain)] == 0} {
      lappend lines "chain $chain: no flops traced from scan_in\[$chain\]"
      continue
    }
    set xs [lmap inst $chain_flops($chain) {
      set box [$inst getBBox]
      expr {([$box xMin] + [$box xMax]) / 2.0}
    }]
    set low [um [tcl::mathfunc::min {*}$xs]]
    set high [um [tcl::mathfunc::max {*}$xs]]
    set ok $chain_whole($chain)
    set pins {}
    foreach port {scan_in scan_out} {
      set boxes {}
      set bterm [$block findBTerm "$port\[$chain\]"]
      if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
          lappend boxes {*}[$bpin getBoxes]
        }
      }
      if {[llength $boxes] == 0} {
        set ok 0
        lappend pins "$port no pin shape"
        continue
      }
      set box [lindex $boxes 0]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      set south [expr {[um [$box yMin]] <= $die_ly}]
      if {!$south || $x < $low - $scan_pin_reach || $x > $high + $scan_pin_reach} {
        set ok 0
      }
      lappend pins [format "%s %.2f%s" $port $x [expr {$south ? "" : " off the south edge"}]]
    }
    set line [format "chain %d: %s, flops %.2f..%.2f um" $chain [join $pins ", "] $low $high]
    if {$chain == 7} {
      lappend lines "$line, hclk, not held"
      continue
    }
    if {!$chain_whole($chain)} {
      append line ", chain not whole"
    }
    if {$ok} {
      incr held
    } else {
      append line ", outside"
    }
    lappend lines $line
  }
  if {$layout eq "portrait"} {
    item scan_pins_under_chains $held/7 [format south_within_%gum_of_clk_chain $scan_pin_reach] [expr {$held == 7}]
  } else {
    detail "scan_pins_under_chains not held in the landscape, whose scan pins are the release 1.1 abstract's ($held/7 under their chains)"
  }
  foreach line $lines {
    detail $line
  }
}

finish
