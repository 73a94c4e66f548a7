# TIMING PER CORNER
# The stock report reads one nominal SPEF for both corners. Here the same
# extraction is read per corner with sign-off's capacitance scale, and in the
# functional mode that the flow leaves free. flow/eco.tcl passes its own SPEF
# and report names.
if {![info exists ::vtx_corner_spef]} {
  set ::vtx_corner_spef $::env(RESULTS_DIR)/6_final.spef
}
if {![info exists ::vtx_corner_report]} {
  set ::vtx_corner_report $::env(REPORTS_DIR)/6_vtx_corners.rpt
}
if {[info commands ::vtx_rc::read_scaled] eq ""} {
  error "final_corners: flow/layer_rc.tcl is not loaded (LAYER_PARASITICS_FILE)"
}
if {![file exists $::vtx_corner_spef]} {
  error "final_corners: $::vtx_corner_spef not found"
}
::vtx_rc::read_scaled $::vtx_corner_spef

# Functional mode as sign-off reads it
set ::clock_tree_built 1
set ::env(VTX_SCAN_FREE) 0
source $::env(VTX_SDC)
set_propagated_clock [all_clocks]

set fh [open $::vtx_corner_report w]
puts $fh "# Functional mode, propagated clocks, extracted wires with sign-off's"
puts $fh "# capacitance scale per corner (flow/final_corners.tcl)"
foreach corner [get_scenes] {
  foreach {check mm} {setup max hold min} {
    set wns [sta::worst_slack -scene $corner -$mm]
    set tns [sta::total_negative_slack -scene $corner -$mm]
    puts $fh [format "%-6s %-5s WNS %8.3f ns  TNS %9.3f ns" $corner $check $wns $tns]
  }
}
close $fh

# WORST ENDPOINTS
set fh [open $::vtx_corner_report a]
foreach corner [get_scenes] {
  foreach {check mm} {setup max hold min} {
    foreach path [find_timing_paths -scenes $corner -path_delay $mm -sort_by_slack \
        -group_path_count 50 -endpoint_path_count 1] {
      puts $fh [format "endpoint %s %s %s %.4f" $corner $check \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $fh
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::vtx_corner_report
puts "final_corners: $::vtx_corner_report written"
