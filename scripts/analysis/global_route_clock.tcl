# The clock check's figures on a database routed again globally, first with
# the platform's wire capacitance and then with sign-off's scale at the slow
# corner (flow/layer_rc.tcl). Run as check_clock.tcl is run, through
# tests/checks/run_check.sh with RUN_SCRIPT pointing here.
set check_name global_route_clock
set scripts [file normalize [file join [file dirname [info script]] ..]]
source [file join $scripts check_results.tcl]

# The check's own measurement, from its sinks to its end, so that both
# passes measure exactly as the check does
set fh [open [file join $scripts check_clock.tcl]]
set text [read $fh]
close $fh
set first [string first "\n# SINKS\n" $text]
set last [string last "\nfinish" $text]
if {$first < 0 || $last < $first} {
  error "global route clock: no SINKS section in check_clock.tcl"
}
set measure_body [string range $text $first $last]
set targets [string range $text 0 [string first "\n# RESULTS\n" $text]]
eval $targets

# LOAD
source [file join $scripts load_slow.tcl]
vtx_load_slow $::env(VTX_CHECK_DB)
set block [ord::get_db_block]

# GLOBAL ROUTE
# The flow's layer settings, clock layers included
source $::env(FASTROUTE_TCL)
source [file join $scripts .. flow route_layers.tcl]
pin_access
global_route -allow_congestion -congestion_iterations 30

# MEASURE
proc measure_pass {title} {
  foreach name {arrival sinks others stats sink_levels sink_pins early_arrival
      parent_net driver_pin chain pessimism register_pin pass_cell} {
    array unset ::$name
  }
  set ::passed 0
  set ::failed 0
  estimate_parasitics -global_routing
  puts "=== $title"
  uplevel #0 $::measure_body
  puts "SUMMARY $::check_name ($title): $::passed passed, $::failed failed"
}

source $::env(PLATFORM_DIR)/setRC.tcl
measure_pass "global route, platform capacitance"
source [file join $scripts .. flow layer_rc.tcl]
measure_pass "global route, capacitance times 1.12 at slow"
exit 0
