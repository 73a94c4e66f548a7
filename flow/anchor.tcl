# BANK ANCHORS
# The SRAMs block Metal1 to Metal4, and the placer's wire length does not see
# it: left free, it put each bank's registers in the middle band on the far
# side of the bank's SRAM row, whose pins face the channel, so that the SRAM
# nets went round the row through the spine (runs/08).
#
# Sourced after the flow's global placement. Registers and the cells at the
# SRAM pins are held where the plan puts them (architecture: floorplan), so
# that a net between a channel and the middle band runs through the spine:
# - a bank's capture registers of data-out bit i at the pin of bit i, and the
#   cells that drive the SRAM inputs at their pins, in the rows beside the SRAM;
# - the SRAM and capture clock gates at the SRAM clock pins;
# - the bank's other registers and gates (the adders and forwarding) in its
#   half of the channel, across the spine;
# - the kernel's request registers in the spine beside the row of their banks;
# - the scan's row-compare registers in the spine in the middle band, the
#   lower half for banks 0 and 1 and the upper half for banks 2 and 3.
# They are fixed, global placement runs again around them with the channels
# beside the SRAMs kept out, and they are freed once more for legalization and
# repair.
proc anchor_snap {value origin step} {
  return [expr {$origin + int(round(double($value - $origin) / $step)) * $step}]
}

# y of the lower edge of row j from the pin edge of SRAM key (bank,buffer)
proc anchor_row_y {key j height} {
  upvar 1 edge edge toward toward block block
  set core [$block getCoreArea]
  if {$toward($key) > 0} {
    set y [expr {$edge($key) + $j * $height}]
  } else {
    set y [expr {$edge($key) - ($j + 1) * $height}]
  }
  return [anchor_snap $y [$core yMin] $height]
}

proc anchor_pin_x {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "anchor: [$inst getName] has no pin $pin" }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Each group is dealt over the rows of its area in order of the first
# placement's x, and spread evenly along the rows
proc anchor_spread {items lx ux rows} {
  upvar 1 core core site_width site_width anchor_cells anchor_cells
  set items [lsort -integer -index 0 $items]
  set n [llength $items]
  set per_row [expr {($n + [llength $rows] - 1) / [llength $rows]}]
  set k 0
  foreach item $items {
    set inst [lindex $item 1]
    set y [lindex $rows [expr {$k % [llength $rows]}]]
    set slot [expr {$k / [llength $rows]}]
    set x [expr {$lx + ($slot + 0.5) * ($ux - $lx) / $per_row - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation [anchor_snap $x [$core xMin] $site_width] $y
    lappend anchor_cells $inst
    incr k
  }
}
proc anchor_rows {ly uy height origin} {
  set rows {}
  for {set y [anchor_snap $ly $origin $height]} {$y + $height <= $uy} {incr y $height} {
    if {$y >= $ly} { lappend rows $y }
  }
  return $rows
}

# Band of a point outside the spine: 0 south, 1 channel A, 2 middle,
# 3 channel B, 4 north; -1 in the spine, which joins every band
proc anchor_band {x y} {
  upvar 1 spine_lx spine_lx spine_ux spine_ux row_bounds row_bounds
  if {$x >= $spine_lx && $x <= $spine_ux} { return -1 }
  set band 0
  foreach bound $row_bounds {
    if {$y > $bound} { incr band }
  }
  return $band
}

# Nets with pins in two bands and none in the spine must go round an SRAM row.
# For each net of up to 16 pins, the cells of the band with fewest movable cells go to the nearest
# spine edge at the same height, so that the detour is in the placement, where
# repair sees it. Returns the number of cells moved.
proc anchor_cross_spine {} {
  upvar 1 block block spine_lx spine_lx spine_ux spine_ux row_bounds row_bounds \
    core core site_width site_width
  set margin [expr {5 * $site_width}]
  set moved 0
  foreach net [$block getNets] {
    # Nets of high fanout get buffer trees of their own
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] > 16} continue
    set bands [dict create]
    set fixed [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
      } else {
        set box [$inst getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set band [anchor_band $x $y]
      if {$band < 0} { set bands {} ; break }
      dict lappend bands $band $inst
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} { dict set fixed $band 1 }
    }
    if {[dict size $bands] < 2} continue
    set best ""
    dict for {band insts} $bands {
      if {[dict exists $fixed $band]} continue
      if {$best eq "" || [llength $insts] < [llength [dict get $bands $best]]} { set best $band }
    }
    if {$best eq ""} continue
    foreach inst [lsort -unique [dict get $bands $best]] {
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      if {abs($x - $spine_lx) < abs($x - $spine_ux)} {
        set x [expr {$spine_lx + $margin}]
      } else {
        set x [expr {$spine_ux - $margin - $width}]
      }
      $inst setLocation [anchor_snap $x [$core xMin] $site_width] $y
      incr moved
    }
  }
  return $moved
}

# SRAMS BY BANK AND BUFFER
# Into the caller's arrays, keyed by bank,buffer: each SRAM, the y of its pin
# edge beyond the keep-out and the direction into its channel (+1 up, -1 down)
proc anchor_srams {} {
  upvar 1 sram sram edge edge toward toward
  set block [ord::get_db_block]
  set keepout [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.g_buffer\\?\[(\d)\\?\]} [$inst getName] -> bank buffer]} {
      error "anchor: SRAM [$inst getName] has no bank and buffer in its name"
    }
    set sram($bank,$buffer) $inst
    lappend srams $bank,$buffer
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set edge($bank,$buffer) [expr {[$box yMax] + $keepout}]
      set toward($bank,$buffer) 1
    } else {
      set edge($bank,$buffer) [expr {[$box yMin] - $keepout}]
      set toward($bank,$buffer) -1
    }
  }
  if {[llength $srams] != 8} {
    error "anchor: found [llength $srams] SRAMs, the plan has eight"
  }
  return $srams
}

# CELLS AT THE SRAM PINS
# Into the caller's anchor_cells and placed: the cells that drive each SRAM
# input at its pin, three rows out; tie cells of the SRAMs' unused inputs go
# two rows further out, since one that the placer put across an SRAM row was
# moved to the spine and drove a 540 um net to its BIST pin
proc anchor_pin_cells {srams} {
  upvar 1 block block core core site_width site_width row_height row_height \
    sram sram edge edge toward toward anchor_cells anchor_cells placed placed
  foreach key $srams {
    set count 0
    set tie_count 0
    foreach iterm [$sram($key) getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[dict exists $placed [$inst getName]]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
        if {[string match sg13g2_tie* [$master getName]]} {
          set row [expr {7 + $tie_count % 2}]
          incr tie_count
        } else {
          set row [expr {3 + $count % 3}]
          incr count
        }
        $inst setLocation [anchor_snap $x [$core xMin] $site_width] [anchor_row_y $key $row $row_height]
        dict set placed [$inst getName] 1
        lappend anchor_cells $inst
      }
    }
  }
}

# NAMED CELLS
# A bank's capture registers of data-out bit i at the pin of bit i, in rows
# 0 to 2 from its SRAM, and its SRAM and capture clock gates at the SRAM clock
# pin in row 6. Into the caller's group array, with their first placement's x:
# the bank's other registers and gates (bankB), the kernel's request
# registers by pair of banks (requestP) and the scan's row-compare registers
# by half (compareH).
proc anchor_named_cells {} {
  upvar 1 block block core core site_width site_width row_height row_height dbu dbu \
    sram sram edge edge toward toward anchor_cells anchor_cells placed placed group group
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
    set name [$inst getName]
    if {[dict exists $placed $name]} continue
    set width [$master getWidth]
    lassign [$inst getLocation] x0 y0
    if {[regexp {^g_bank\\?\[(\d)\\?\]\.u_bank\.(.*)$} $name -> bank rest]} {
      if {[regexp {^read_data_(\d)\\?\[(\d+)\\?\]} $rest -> buffer bit]} {
        set x [expr {[anchor_pin_x $sram($bank,$buffer) "A_DOUT\[$bit\]"] - $width / 2}]
        $inst setLocation [anchor_snap $x [$core xMin] $site_width] [anchor_row_y $bank,$buffer [expr {$bit % 3}] $row_height]
        lappend anchor_cells $inst
      } elseif {[regexp {^g_buffer\\?\[(\d)\\?\]\.u_(memory|capture)_gate} $rest -> buffer kind]} {
        set x [expr {[anchor_pin_x $sram($bank,$buffer) A_CLK] - $width / 2 + ($kind eq "memory" ? 0 : 20 * $dbu)}]
        $inst setLocation [anchor_snap $x [$core xMin] $site_width] [anchor_row_y $bank,$buffer 6 $row_height]
        lappend anchor_cells $inst
      } else {
        lappend group(bank$bank) [list $x0 $inst]
      }
    } elseif {[regexp {^u_kernel\.req_(word|increment_low|increment_high|valid)\\?\[(\d+)\\?\]} $name -> field bit]} {
      set size [dict get {word 7 increment_low 10 increment_high 10 valid 1} $field]
      set bank [expr {$bit / $size}]
      lappend group(request[expr {$bank / 2}]) [list $x0 $inst]
    } elseif {[regexp {^u_scan\.r3_(bin|rise|fall|above)\\?\[(\d+)\\?\]} $name -> field bit]} {
      set bin [expr {$field eq "bin" ? $bit / 16 : $bit}]
      lappend group(compare[expr {$bin / 4}]) [list $x0 $inst]
    }
  }
}

# GLOBAL PLACEMENT AGAIN, with the flow's own arguments
proc anchor_place_again {} {
  set args [list -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
  if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend args -routability_driven }
  if {$::env(GPL_TIMING_DRIVEN)} { lappend args -timing_driven }
  lappend args -force_center_initial_place \
    -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
  log_cmd global_placement {*}$args
}

proc anchor_banks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set keepout [expr {round(5.0 * $dbu)}]
  set srams [anchor_srams]

  # Rows of each bank's half of the channel that it shares with the bank
  # across it
  foreach {low high} {0 1 2 3} {
    set rows [expr {int(($edge($high,0) - $edge($low,0)) / $row_height)}]
    set half($low) [expr {$rows / 2}]
    set half($high) [expr {$rows - $rows / 2}]
  }

  # SPINE AND MIDDLE BAND
  set west [$sram(0,0) getBBox]
  set east [$sram(0,1) getBBox]
  set spine_lx [expr {[$west xMax] + $keepout}]
  set spine_ux [expr {[$east xMin] - $keepout}]
  set row1 [$sram(1,0) getBBox]
  set row2 [$sram(2,0) getBBox]
  set middle_ly [expr {[$row1 yMax] + $keepout}]
  set middle_uy [expr {[$row2 yMin] - $keepout}]
  set margin [expr {round(20.0 * $dbu)}]

  set anchor_cells {}
  set placed [dict create]
  anchor_pin_cells $srams
  anchor_named_cells

  set wide [expr {round(150.0 * $dbu)}]
  foreach bank {0 1 2 3} {
    if {![info exists group(bank$bank)]} { error "anchor: bank $bank has no registers" }
    set rows {}
    for {set j 0} {$j < $half($bank)} {incr j} { lappend rows [anchor_row_y $bank,0 $j $row_height] }
    anchor_spread $group(bank$bank) [expr {$spine_lx - $wide}] [expr {$spine_ux + $wide}] $rows
  }
  foreach pair {0 1} box [list $row1 $row2] {
    if {![info exists group(request$pair)]} { error "anchor: no request registers for banks [expr {2 * $pair}] and [expr {2 * $pair + 1}]" }
    anchor_spread $group(request$pair) [expr {$spine_lx + $margin}] [expr {$spine_ux - $margin}] \
      [anchor_rows [expr {[$box yMin] + $margin}] [expr {[$box yMax] - $margin}] $row_height [$core yMin]]
  }
  set middle_cy [expr {($middle_ly + $middle_uy) / 2}]
  foreach half_band {0 1} ly [list [expr {$middle_ly + $margin}] $middle_cy] uy [list $middle_cy [expr {$middle_uy - $margin}]] {
    if {![info exists group(compare$half_band)]} { error "anchor: no row-compare registers for half $half_band" }
    anchor_spread $group(compare$half_band) [expr {$spine_lx + $margin}] [expr {$spine_ux - $margin}] \
      [anchor_rows $ly $uy $row_height [$core yMin]]
  }

  foreach inst $anchor_cells { $inst setPlacementStatus FIRM }
  puts "anchor: [llength $anchor_cells] cells fixed: [dict size $placed] at SRAM pins, [join [lmap g [lsort [array names group]] {format "%s %d" $g [llength $group($g)]}] {, }]"

  # KEEP-OUTS FOR THE SECOND PLACEMENT
  # With the middle band full, the placer had spilled merge logic into the
  # channels and bands beside the SRAMs, whose nets then went round the rows
  # (runs/09). For the second placement only, the channels beyond the bank
  # areas across the spine and the south and north bands beside the SRAMs take
  # no cells but the anchored ones.
  set core_lx [$core xMin]
  set core_ux [$core xMax]
  set keep_outs {}
  foreach {low high} {0 1 2 3} {
    set ly [expr {min($edge($low,0), $edge($high,0))}]
    set uy [expr {max($edge($low,0), $edge($high,0))}]
    lappend keep_outs [list $core_lx $ly [expr {$spine_lx - $wide}] $uy] \
      [list [expr {$spine_ux + $wide}] $ly $core_ux $uy]
  }
  set south_uy [expr {[[$sram(0,0) getBBox] yMin] - $keepout}]
  set north_ly [expr {[[$sram(3,0) getBBox] yMax] + $keepout}]
  foreach {ly uy} [list [$core yMin] $south_uy $north_ly [$core yMax]] {
    if {$uy <= $ly} continue
    lappend keep_outs [list $core_lx $ly $spine_lx $uy] [list $spine_ux $ly $core_ux $uy]
  }
  set blockages {}
  foreach box $keep_outs {
    lassign $box lx ly ux uy
    lappend blockages [odb::dbBlockage_create $block $lx $ly $ux $uy]
  }

  anchor_place_again

  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

  # DETOURS INTO THE SPINE
  set row_bounds {}
  foreach bank {0 1 2 3} {
    set box [$sram($bank,0) getBBox]
    lappend row_bounds [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved [anchor_cross_spine]
    puts "anchor: pass $pass moved $moved cells with nets round an SRAM row into the spine"
    if {$moved == 0} break
  }
  foreach inst $anchor_cells { $inst setPlacementStatus PLACED }
  estimate_parasitics -placement
}
