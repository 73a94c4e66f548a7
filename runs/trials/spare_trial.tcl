source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_trial_in.odb 6_0_trial_in.sdc
source $::env(FASTROUTE_TCL)
source [file join $::env(VTX_FLOW) route_layers.tcl]
source [file join $::env(VTX_FLOW) route_opens.tcl]
set block [ord::get_db_block]

# REGISTER AND SPARES
# The made-up change keeps an inverted copy of one register-file bit in a
# spare flop of the nearest cluster, clocked from the bit's own leaf
set matches {}
foreach inst [$block getInsts] {
  if {[regexp $::env(VTX_TRIAL_REGISTER) [$inst getName]]} { lappend matches $inst }
}
if {[llength $matches] != 1} {
  error "trial: [llength $matches] registers match $::env(VTX_TRIAL_REGISTER)"
}
set register [lindex $matches 0]
lassign [$register getLocation] rx ry
proc nearest_spare {block kind x y} {
  set best ""
  foreach inst [$block getInsts] {
    if {![string match "spare_c*_${kind}_*" [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set inverter [nearest_spare $block inv $rx $ry]
set flop [nearest_spare $block sdfrbpq $rx $ry]
foreach inst [list $register $inverter $flop] {
  lassign [$inst getLocation] x y
  puts [format "trial: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# EDIT
# Every placed cell and fill cell stays, only connections and wires change
global_route -start_incremental
set q_net [[$register findITerm Q] getNet]
set clock_net [[$register findITerm CLK] getNet]
set touched [list $q_net $clock_net]
$inverter setDoNotTouch 0
foreach {inst pin} [list $inverter A $flop D $flop CLK] {
  set iterm [$inst findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
}
set inverted [odb::dbNet_create $block trial_inverted]
lappend touched $inverted
[$inverter findITerm A] connect $q_net
[$inverter findITerm Y] connect $inverted
[$flop findITerm D] connect $inverted
[$flop findITerm CLK] connect $clock_net
$inverter setDoNotTouch 1
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "trial: net [$net getName] to be routed"
}
global_route -end_incremental -allow_congestion

# ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_trial_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
set opens [vtx_reroute_open_segments $block $route_args $drc_report]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_trial_antennas.log]
set violations 0
if {[file exists $drc_report]} {
  set fh [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $fh]]
  close $fh
}
puts "trial: $violations routing violations, $antennas antenna nets, [llength $opens] open segments"
write_db $::env(RESULTS_DIR)/6_final.odb
