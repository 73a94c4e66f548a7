# Picture of the ECO's cells and their placement area.
# openroad -no_init -exit eco/picture.tcl, with QT_QPA_PLATFORM=offscreen,
# VTX_PICTURE_DB and VTX_PICTURE_OUT (file name) set
if {![info exists ::picture_in_gui]} {
  read_db $::env(VTX_PICTURE_DB)
  set ::picture_in_gui 1
  gui::show "source [file normalize [info script]]" false
} else {

# AREA OF THE NEW CELLS
set block [ord::get_db_block]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
set count 0
foreach inst [$block getInsts] {
  if {![string match eco_taps_* [$inst getName]] || [string match eco_taps_fill_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  incr count
}
if {$count == 0} {
  error "picture: no ECO cell in $::env(VTX_PICTURE_DB)"
}
set margin [ord::microns_to_dbu 10]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {ord::dbu_to_microns $value}]

# NEW CELLS HIGHLIGHTED
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name eco_taps_* -highlight 0
set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 800.0}] $::env(VTX_PICTURE_OUT)
puts "picture: $count ECO cells in [format {%.1f x %.1f um} $width [expr {[lindex $area 3] - [lindex $area 1]}]]"
}
