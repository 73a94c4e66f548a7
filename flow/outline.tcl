source [file join [file dirname [info script]] plan.tcl]

read_db $::env(VTX_SYNTH_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# ABC's buffers are left out because the floorplan removes them
# (REMOVE_ABC_BUFFERS). Delay cells count as logic.
set cell_area 0.0
set sram_area 0.0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    set sram_width [expr {double([$master getWidth]) / $dbu}]
    set sram_height [expr {double([$master getHeight]) / $dbu}]
    incr srams
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell ne "" && [get_property $cell is_buffer] && ![string match *dlygate* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$srams != 8} {
  error "expected eight SRAMs in the netlist, found $srams"
}

# CORE AT THE STARTING UTILIZATION
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $sram_area) / $::plan(utilization)}]
set height [expr {round(sqrt($core_area / $::plan(aspect)) / $row_height) * $row_height}]
set width [expr {round($height * $::plan(aspect) / $site_width) * $site_width}]
set spine [expr {$width - 2 * $sram_width}]
if {$spine < $::plan(min_spine)} {
  error [format "a core %.1f um wide leaves a spine of %.1f um" $width $spine]
}

# Fails here when the height cannot hold the bands
plan_rows 0.0 $height $sram_height $row_height

set margin $::plan(margin)
set out [open $::env(VTX_OUTLINE) w]
puts $out [format "export VTX_CELL_AREA = %.1f" $cell_area]
puts $out [format "export VTX_SRAM_AREA = %.1f" $sram_area]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
close $out

puts [format "Outline: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, spine %.1f um, utilization %.1f%%" \
  $cell_area $sram_area $width $height $spine [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]]
