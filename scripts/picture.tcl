# Layout and congestion pictures of a database, for the run records.
# openroad -gui -exit scripts/picture.tcl, with QT_QPA_PLATFORM=offscreen and
# VTX_PICTURE_DB, VTX_PICTURE_OUT (file stem) set.
read_db $::env(VTX_PICTURE_DB)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1200.0}]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# LAYOUT
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(VTX_PICTURE_OUT)_layout.png

# PLACEMENT
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -resolution $resolution $::env(VTX_PICTURE_OUT)_placement.png

# CONGESTION
# Routing congestion after global route, else the placement's RUDY estimate
gui::set_display_controls "Layers/*" visible false
if {[[ord::get_db_block] getGCellGrid] ne "NULL"} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
} else {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
}
save_image -resolution $resolution $::env(VTX_PICTURE_OUT)_congestion.png
