# FLOW VARIANT OF THE PORTRAIT DERIVATIVE
# The landscape's flow (flow/config.mk) on the second chip's slot, at the
# 140.28 MHz grade, beside the landscape build: its own outline, plan, pin
# table, bank anchors and spare reach. It starts from the landscape build's
# synthesized netlist (flow/flow.mk, FLOW_SYNTH_FROM), which is the same for
# both layouts.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export VTX_PORTRAIT := $(VTX_FLOW)/portrait

# Six threads, beside the landscape's eight
export NUM_CORES = 6

# The 140.28 MHz grade's core period and core-clock port budgets
# (signoff/vtx_portrait.toml)
export VTX_CLK_PERIOD := 7.128
export VTX_TRACK_NS := 2.85
export VTX_RES_READY_NS := 3.2
export VTX_RESULT_NS := 3.55

include $(VTX_PORTRAIT)/outline.mk
export VTX_CHECK_OUTLINE = $(VTX_PORTRAIT)/outline.mk
export VTX_LAYOUT = portrait
export VTX_PLAN = $(VTX_PORTRAIT)/plan.tcl
export VTX_PIN_TABLE = $(VTX_PORTRAIT)/pin_table.tcl
export VTX_ANCHOR = $(VTX_PORTRAIT)/anchor.tcl
export VTX_SPARE_PLAN = $(VTX_PORTRAIT)/spare_plan.tcl
