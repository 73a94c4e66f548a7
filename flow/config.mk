export PLATFORM = ihp-sg13g2
export DESIGN_NAME = vtx
export DESIGN_NICKNAME = vtx

export VTX_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export VTX_ROOT := $(abspath $(VTX_FLOW)/..)
export VTX_BUILD ?= $(VTX_ROOT)/build/flow
export WORK_HOME ?= $(VTX_BUILD)

export NUM_CORES = 8

include $(VTX_FLOW)/grade.mk
export OR_SEED = 4107

# SRAM VIEWS
PDK_ROOT ?= /opt/pdk
VTX_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
VTX_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(VTX_SRAM_DIR)/lef/$(VTX_SRAM).lef
export ADDITIONAL_GDS = $(VTX_SRAM_DIR)/gds/$(VTX_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(VTX_SRAM_DIR)/lib/$(VTX_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(VTX_SRAM_DIR)/lib/$(VTX_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(VTX_SRAM_DIR)/lib/$(VTX_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(VTX_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(VTX_ROOT)/constraints/vtx_func.sdc
export VTX_SCAN_FREE = 1
export LIB_FILES = $(SLOW_LIB_FILES)
# ABC maps for the build's core period (flow/grade.mk)
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(VTX_CLK_PERIOD) * 1000 + 0.5 }')
export ABC_AREA = 1
export SYNTH_CANONICALIZE_TCL = $(VTX_FLOW)/synth_keep.tcl

# FLOORPLAN
# DIE_AREA and CORE_AREA, frozen with the RTL: flow/outline.mk is written by
# flow/outline.tcl from the frozen netlist, and 'make outline-check' holds the
# netlist of each build to it
include $(VTX_FLOW)/outline.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(VTX_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(VTX_FLOW)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(VTX_FLOW)/keep_cells.tcl
export POST_FLOORPLAN_TCL = $(VTX_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(VTX_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(VTX_FLOW)/macros.tcl
export PDN_TCL = $(VTX_FLOW)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(VTX_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(VTX_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(VTX_FLOW)/connect.tcl
# The middle band holds the scan, peak list and merge at about 65% of its area
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Buffers 100 um apart gave
# ten levels above the gates and 3.5 ns of insertion; 300 um apart with
# balanced levels gave 2.0 to 2.5 ns.
# The trunk is placed by a script of its own, and the tree builder works below
# it and below each clock gate (runs/15, runs/17). Its delay buffers are off,
# since flow/clock_depth.tcl gives every sink the same depth. Its repair of the
# nets above its roots is off too: it buffered the trunk straight across the
# west SRAM column, where Metal4 is blocked.
export PRE_CTS_TCL = $(VTX_FLOW)/clock_trunk.tcl
# The tree builder's dummy loads are off. They were 577 cells of 2,403 in the
# 1.0 tree and 620 on the first 1.2 placement, and without them the spread
# and skew at the tree stage were the same to 1 ps (runs/21).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 300 -apply_ndr none -delay_buffer_derate 0 -dont_use_dummy_load
# Clock nets that drive no register route on Metal4 and Metal5, where the
# platform's values, and so global route's estimate, give a quarter to a half
# of the lower metals' resistance. The trunk also gets double width and
# spacing (flow/clock_routing.tcl). The tree builder's own spacing rule stays
# off: global route spent its rounds dropping it net by net where the spine
# was full.
export VTX_CLOCK_LAYERS = Metal4 Metal5
export SKIP_CTS_REPAIR_TIMING = 1
export VTX_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(VTX_FLOW)/post_cts.tcl
# Sign-off reads 1.12 times the nominal wire capacitance at the slow corner,
# and missed setup by 1.185 ns with 51 slew and 9 capacitance pins over after
# repair to 0.05 ns on the nominal (runs/11); with these margins global route
# ended at 0.00 ns WNS and 0 TNS in place of -0.22 and -1.91 ns
export SETUP_SLACK_MARGIN = 0.3
# Setup repair without its rebuffering move, which strung 38 buf_1 cells in
# series into one adder output of a bank's A2 stage at 6.237 ns (4.2 ns of
# buffers on a path that failed by 0.405 ns after the tree). Long wires are
# buffered by repair_design, and loads are split by the split move.
export SETUP_MOVE_SEQUENCE = unbuffer,sizedown,sizeup,swap,clone,split
export HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Repair with global-route parasitics, once the bank anchors keep the SRAM nets
# out of the detours that hid them from the estimate at placement (runs/09)
export SKIP_INCREMENTAL_REPAIR = 0
# Antenna repair at global route reroutes its diodes' nets inside the tool,
# where the overflow left to the detailed router held it for over 15 minutes;
# antennas are repaired after detailed routing instead
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(VTX_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(VTX_FLOW)/global_route_post.tcl
# Overflow left by global route goes to the detailed router rather than
# stopping the run, so that every later check runs; it is reported per run
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose

# FINISHING
# Decap cells break rule M1.b, so filling uses fill cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The final report's timing per corner with sign-off's RC scale and mode
export POST_FINAL_REPORT_TCL = $(VTX_FLOW)/final_corners.tcl
