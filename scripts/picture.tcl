# Layout and congestion pictures of a database, for the run records.
# openroad -no_init -exit scripts/picture.tcl, with QT_QPA_PLATFORM=offscreen
# and VTX_PICTURE_DB, VTX_PICTURE_OUT (file stem) set. The script reads the
# database, then runs itself again inside the GUI, where the pictures are drawn.
if {![info exists ::picture_in_gui]} {
  read_db $::env(VTX_PICTURE_DB)
  set ::picture_in_gui 1
  gui::show "source [file normalize [info script]]" false
} else {

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 640.0}]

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
# Routing congestion once the design is routed, else the RUDY estimate
gui::set_display_controls "Layers/*" visible false
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
} else {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
}
save_image -resolution $resolution $::env(VTX_PICTURE_OUT)_congestion.png

# SPARE CLUSTERS
# Placement with every spare cell highlighted, where the design has any
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Macro" visible true
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 3
    incr spares
  }
}
if {$spares > 0} {
  save_image -resolution $resolution $::env(VTX_PICTURE_OUT)_spares.png
}

# TAKEN SPARES
# The spares that a metal fix took, over the other spares, with the nets that
# it routed again, where VTX_PICTURE_TAKEN and VTX_PICTURE_NETS name its lists
if {[info exists ::env(VTX_PICTURE_TAKEN)] && $::env(VTX_PICTURE_TAKEN) ne ""} {
  set fh [open $::env(VTX_PICTURE_TAKEN)]
  foreach line [split [read $fh] "\n"] {
    if {[llength $line] == 2} { gui::highlight_inst [lindex $line 0] 0 }
  }
  close $fh
  set fh [open $::env(VTX_PICTURE_NETS)]
  foreach name [split [read $fh] "\n"] {
    if {$name ne "" && [[ord::get_db_block] findNet $name] ne "NULL"} { gui::highlight_net $name 1 }
  }
  close $fh
  save_image -resolution $resolution $::env(VTX_PICTURE_OUT)_taken.png
}
}
