# ECO ON THE ROUTED DATABASE
# Repairs what is left after detailed routing with the parasitics of the routed
# wires, then routes again only the nets that the repair touched:
# - the routed database is read with the constraints of the built tree;
# - parasitics come from extraction of the routed wires (the flow's RCX rules);
# - repair_design, then setup and hold repair with the flow's margins;
# - cells that were there before stay locked while new and resized cells are
#   legalized;
# - incremental global routing routes the touched nets again, every signal
#   wire is removed, and detailed routing routes all nets from the guides;
# - fill cells and supply connections are put back.
# Input 5_0_eco_in.odb and .sdc, output 5_route.odb and .sdc, in this flow
# variant's results; the flow's finishing steps take it from there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_in.odb 5_0_eco_in.sdc
set ::clock_tree_built 1
source $::env(VTX_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
source [file join $::env(VTX_FLOW) route_layers.tcl]

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set block [ord::get_db_block]
eco_extract 5_0_eco_in
eco_report "before repair, extracted"

# STATE BEFORE THE EDITS
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_net [$net getName] [eco_net_pins $net]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# LEGALIZE ONLY NEW AND CHANGED CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name]} continue
  lassign [dict get $before_inst $name] master location orient
  if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# NETS TO ROUTE AGAIN
# Removing only the touched nets' wires failed twice: the detailed router
# refused the wires left at off-grid SRAM and port pins (DRT-1010), and with
# those removed too it met 440,000 violations against the wires that stayed
# (runs/10). So every signal wire is removed, and the detailed router routes
# all nets again from the incremental global route's guides, which keep the
# routes of untouched nets.
set dirty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne [eco_net_pins $net]} { incr dirty }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $dirty nets with new or changed pins; every signal wire removed"

global_route -end_incremental -allow_congestion
set additional_args {}
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$additional_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$additional_args
  incr rounds
}
check_antennas

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract 5_route_eco
eco_report "after repair and routing, extracted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
