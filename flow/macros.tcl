source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set sram [[ord::get_db] findMaster $::plan(sram)]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach {bank y orientation} [plan_rows $core_ly $core_uy $sram_height $row_height] {
  set row_y($bank) $y
  set row_orientation($bank) $orientation
}

# SRAM COLUMNS
# Event buffer 0 is flush with the west core edge and buffer 1 with the east
# edge. The east column is pulled back onto the 0.48 um track grid, so that the
# SRAM pins of both columns sit alike on the tracks.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set east_x [expr {$core_lx + floor(($core_ux - $core_lx - $sram_width) / $site_width) * $site_width}]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} continue
  set name [$inst getName]
  lassign [plan_sram_index $name] bank buffer
  if {![info exists row_y($bank)] || $buffer ni {0 1} || "$bank,$buffer" in $placed} {
    error "SRAM $name does not fit the plan as bank $bank, buffer $buffer"
  }
  lappend placed "$bank,$buffer"
  set x [expr {$buffer == 0 ? $core_lx : $east_x}]
  place_macro -macro_name $name -location [list $x $row_y($bank)] -orientation $row_orientation($bank) -exact
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s: bank %d, buffer %d, %s at (%.2f, %.2f)" $name $bank $buffer $row_orientation($bank) $x $row_y($bank)]
}
if {[llength $placed] != 8} {
  error "placed [llength $placed] SRAMs, the plan has eight"
}

# KEEP-OUTS
# A hard placement blockage around each SRAM, except on the side flush with
# the core edge
set keepout [expr {round($::plan(keepout) * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} continue
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - $keepout, [$core xMin])}]
  set ly [expr {max([$box yMin] - $keepout, [$core yMin])}]
  set ux [expr {min([$box xMax] + $keepout, [$core xMax])}]
  set uy [expr {min([$box yMax] + $keepout, [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
}
