# SECOND REPAIR
# Setup and hold repair at global route leave slew misses of their own (hold
# buffers and small drivers on long nets), which detailed routing would keep,
# so slew, capacitance and hold are repaired once more, in the order of the
# flow's own repair (repair, then an incremental route of the changed nets)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_hold.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file join $::env(VTX_FLOW) connect.tcl]
