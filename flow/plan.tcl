# OUTLINE
set ::plan(utilization) 0.53
set ::plan(aspect) 1.3
set ::plan(margin) 10.08                    ;# die edge to core edge, on the 0.48 and 0.42 um track grids

# BANDS FROM SOUTH TO NORTH
# The channels hold about 50,000 um2 of bank logic each and the north band
# about 20,000 um2 of register logic. With 130 um channels and a 110 um north
# band the middle band was too small for the 555,000 um2 of scan, peak list,
# merge and kernel logic, which spilled north through the spine and crossed
# the bank 2 row with 1,250 nets against about 1,070 vertical tracks.
set ::plan(south) 60.0
set ::plan(channel) 100.0
set ::plan(north) 60.0
set ::plan(min_middle) 200.0
set ::plan(min_spine) 200.0

# MEMORIES
set ::plan(sram) RM_IHPSG13_2P_256x32_c2_bm_bist
set ::plan(keepout) 5.0                     ;# um on every side that does not touch the core edge

# Bank and event buffer of an SRAM instance, from its hierarchical name
# (u_bank_2/u_sram_1/..., g_bank[2].u_bank.g_buffer[1].u_sram and the like).
proc plan_sram_index {name} {
  if {![regexp -nocase {bank[_\\\[]*(\d+)} $name -> bank]
      || ![regexp -nocase {(?:sram|buffer|buf)[_\\\[]*(\d+)} $name -> buffer]} {
    error "cannot tell bank and buffer from SRAM instance $name"
  }
  return [list $bank $buffer]
}

# Bank, lower edge (um) and orientation of each SRAM row, snapped to the
# standard-cell rows. Rows 0 and 2 face their pins up into the channel above
# them (MX), rows 1 and 3 face down (R0).
proc plan_rows {core_ly core_uy sram_height row_height} {
  set height [expr {$core_uy - $core_ly}]
  set middle [expr {$height - $::plan(south) - $::plan(north) - 2 * $::plan(channel) - 4 * $sram_height}]
  if {$middle < $::plan(min_middle)} {
    error [format "a core %.1f um high leaves a middle band of %.1f um" $height $middle]
  }
  set edges [list \
    0 $::plan(south) MX \
    1 [expr {$::plan(south) + $sram_height + $::plan(channel)}] R0 \
    2 [expr {$height - $::plan(north) - 2 * $sram_height - $::plan(channel)}] MX \
    3 [expr {$height - $::plan(north) - $sram_height}] R0]
  set rows {}
  foreach {bank edge orientation} $edges {
    lappend rows $bank [expr {$core_ly + round($edge / $row_height) * $row_height}] $orientation
  }
  return $rows
}

# SRAM PLACES
# Bank, buffer, lower left corner (um) and orientation of each SRAM: bank b
# in row b, buffer 0 flush with the west core edge and buffer 1 with the east
# edge, pulled back onto the 0.48 um track grid so that the SRAM pins of both
# columns sit alike on the tracks
proc plan_places {core_lx core_ly core_ux core_uy sram_width sram_height row_height site_width} {
  set east_x [expr {$core_lx + floor(($core_ux - $core_lx - $sram_width) / $site_width) * $site_width}]
  set places {}
  foreach {bank y orientation} [plan_rows $core_ly $core_uy $sram_height $row_height] {
    lappend places [list $bank 0 $core_lx $y $orientation] [list $bank 1 $east_x $y $orientation]
  }
  return $places
}
