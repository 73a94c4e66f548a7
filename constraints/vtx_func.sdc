# SPEED GRADE
# The core period and the core-clock port budgets are the speed grade's
# (block specification, Speed grades). Each sign-off configuration gives them
# as its modes' variables, the flow as environment variables from
# flow/grade.mk; a missing one stops the read.

# CLOCKS
set clk_period $::env(VTX_CLK_PERIOD)
set hclk_period 12.5
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.38 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The flow leaves the test inputs free (VTX_SCAN_FREE) so that shift paths get
# hold repair as well; sign-off reads this file without it.
if {![info exists ::env(VTX_SCAN_FREE)] || !$::env(VTX_SCAN_FREE)} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizer is not bypassed in functional mode. test_mode is
  # static for a whole test session, and low outside one, so it has no
  # transition to time.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_en and test_mode are static in both modes, which sign-off holds by
  # case analysis, so the flow times no setup path from them against a clock.
  # Free, test_mode reached the reset bypass's recovery checks and scan_en the
  # hclk registers' SCE pins 26 ps after a clk edge, which repair chased.
  # Hold stays.
  set_false_path -setup -from [get_ports test_mode]
  # scan_en's edge must reach every scan-enable pin within 70% of the 40 ns
  # shift period from its pin (make scan-enable, design review H9). The flow
  # holds the tree that flow/scan_enable_tree.tcl builds to half of the
  # period, input delay included, so that no repair can lengthen it past the
  # bound; the rest covers the step from estimated to extracted wires.
  set_max_delay 20.0 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The cells' Liberty fanout limit of 8, stated for repair, which left nets with
# a fanout of 37 without it (runs/08)
set_max_fanout 8 [current_design]

# Transition limits that the flow repairs against: the cells' Liberty limit
# (2.51 ns at slow) let a long net keep an edge of a third of the period
# (2.79 ns on a kernel request net, runs/11); one nanosecond on data and half
# of one on clocks
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# TRACK INPUT
set track_inputs [get_ports {trk_z0[*] trk_weight[*] trk_class[*] trk_last trk_valid}]
set_input_delay {*}$core -max $::env(VTX_TRACK_NS) $track_inputs
set_input_delay {*}$core -min 0.0 $track_inputs
set_output_delay {*}$core -max $::env(VTX_TRACK_NS) [get_ports trk_ready]
set_output_delay {*}$core -min 0.0 [get_ports trk_ready]

# RESULT OUTPUT
set result_outputs [get_ports {res_count[*] res_z0[*] res_weight[*] res_valid}]
set_output_delay {*}$core -max $::env(VTX_RESULT_NS) $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs
set_input_delay {*}$core -max $::env(VTX_RES_READY_NS) [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

# AHB-LITE
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb -max 5.6 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 5.6 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# TEST
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.3 * $clk_period}] $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max [expr {0.3 * $clk_period}] $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$ahb -max [expr {0.3 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb -max [expr {0.3 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# Configuration and status cross by a request and acknowledge handshake of
# synchronized levels, with held data that is stable for two receiving cycles.
# One core period bounds every crossing path instead of a relation between the clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The receiving side loads held data only after the synchronized request, so
# there is no hold relation between the clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Status and acknowledge levels toward hclk, bounded by one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The AHB side takes held status at the synchronized fall of the request, and
# the core changes it only after the acknowledge has fallen, and after rst_n
# only once 15 core cycles have passed, so there is no hold relation back either
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# RESETS
# rst_n is asserted asynchronously and released through the reset synchronizer;
# its paths are bounded by one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Assertion of rst_n is asynchronous, so it has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
