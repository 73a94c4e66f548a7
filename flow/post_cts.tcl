# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(VTX_SDC)
source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] clock_depth.tcl]
source [file join [file dirname [info script]] clock_gate_buffers.tcl]
source [file join [file dirname [info script]] clock_routing.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_size.tcl]
clock_size_tree
# The hclk port buffer (flow/clock_trunk.tcl), by the same rule
clock_size_buffers [lmap name $::clock_port_buffers {[ord::get_db_block] findInst $name}]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] connect.tcl]

report_worst_slack -max
report_worst_slack -min
report_tns
