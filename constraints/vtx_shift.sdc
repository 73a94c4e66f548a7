# SPEED GRADE
# The core period, which bounds the crossings in shift too, is the speed
# grade's (block specification, Speed grades). Each sign-off configuration
# gives it as its modes' variable, the flow as an environment variable from
# flow/grade.mk; a missing one stops the read.

# CLOCKS
set shift_period 40.0
set clk_period $::env(VTX_CLK_PERIOD)
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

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
# Scan shift: every flop takes its scan input and every clock gate is open.
# scan_en is held here rather than timed as an input: its delay is taken
# against clk, and its paths to the hclk scan flops and gates would be a
# crossing bounded by one core period against the tester's 12 ns (design
# review F16 and H1). The transition is timed by the project's own
# scan-enable check on each routed database instead (make scan-enable).
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizer is bypassed so that the tester controls rst_n
# directly. test_mode is static for a whole test session: set before the
# first shift and held until the session ends, so it has no transition to time.
set_case_analysis 1 [get_ports test_mode]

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
set tester_budget [expr {0.3 * $shift_period}]

# TRACK INPUT AND RESULT OUTPUT
set core_inputs [get_ports {trk_z0[*] trk_weight[*] trk_class[*] trk_last trk_valid res_ready}]
set core_outputs [get_ports {trk_ready res_count[*] res_z0[*] res_weight[*] res_valid}]
set_input_delay {*}$core -max $tester_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $tester_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AHB-LITE
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb -max $tester_budget $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max $tester_budget $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# TEST
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $tester_budget $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max $tester_budget $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$ahb -max $tester_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb -max $tester_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# The functional handshake between clk and hclk keeps its one-period bound in
# shift too, since the chains never cross between the clocks
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Held data is loaded only after the synchronized request, so no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Status and acknowledge levels toward hclk, bounded by one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The AHB side takes held status at the synchronized fall of the request, and
# the core changes it only after the acknowledge has fallen, and after rst_n
# only once 15 core cycles have passed, so there is no hold relation back either
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# RESETS
# With the synchronizer bypassed, rst_n reaches the core flops directly; it is
# asserted asynchronously and bounded by one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
