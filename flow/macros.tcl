# The layout's plan: flow/plan.tcl, or the one that the flow variant names
source [expr {[info exists ::env(VTX_PLAN)] ? $::env(VTX_PLAN) : [file join [file dirname [info script]] plan.tcl]}]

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
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach place [plan_places $core_lx $core_ly $core_ux $core_uy $sram_width $sram_height $row_height $site_width] {
  lassign $place bank buffer x y orientation
  set where($bank,$buffer) [list $x $y $orientation]
}

# SRAMS
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} continue
  set name [$inst getName]
  lassign [plan_sram_index $name] bank buffer
  if {![info exists where($bank,$buffer)] || "$bank,$buffer" in $placed} {
    error "SRAM $name does not fit the plan as bank $bank, buffer $buffer"
  }
  lappend placed "$bank,$buffer"
  lassign $where($bank,$buffer) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s: bank %d, buffer %d, %s at (%.2f, %.2f)" $name $bank $buffer $orientation $x $y]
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
