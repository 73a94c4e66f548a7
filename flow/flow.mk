include flow/grade.mk
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_CONFIG := $(abspath flow/config.mk)
# A flow variant (the portrait derivative, Makefile) gives its own
# configuration, build and outline, the files that its floorplan and
# placement read besides these, and the build whose synthesized netlist it
# shares
FLOW_OUTLINE ?= flow/outline.mk
FLOW_VARIANT_FLOORPLAN ?=
FLOW_VARIANT_PLACE ?=
FLOW_SYNTH_FROM ?=
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/vtx/base
FLOW_OBJECTS = $(FLOW_BUILD)/objects/ihp-sg13g2/vtx/base
# The final design comes from the ECO stage, in a variant of its own
FLOW_ECO = $(FLOW_BUILD)/results/ihp-sg13g2/vtx/eco
FLOW_FINAL = $(FLOW_ECO)
# The flow's steps of one stage run in order: under make -j2 (both layouts
# side by side) synthesis read its netlist before the step that writes it
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  VTX_BUILD=$(abspath $(FLOW_BUILD)) VERILOG_FILES="$(abspath $(FLOW_RTL))"
# From the clock tree on, wires are estimated and extracted with sign-off's RC
# corners (flow/layer_rc.tcl); synthesis, floorplan and placement keep the
# platform's nominal values
FLOW_RC = flow/layer_rc.tcl
FLOW_ORFS_RC = $(FLOW_ORFS) LAYER_PARASITICS_FILE=$(abspath $(FLOW_RC))

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-check flow-always
flow-synth: $(FLOW_BUILD)/synth.odb
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-place: $(FLOW_BUILD)/place.odb
flow-cts: $(FLOW_BUILD)/cts.odb
flow-grt: $(FLOW_BUILD)/grt.odb
flow-route: $(FLOW_BUILD)/route.odb
flow-eco: $(FLOW_BUILD)/eco.odb
flow-final: $(FLOW_BUILD)/final.odb

# STAGE SETTINGS
# Each stage's share of the ORFS variables is written on every run but keeps its
# date unless a value changed, so an edit to config.mk restarts only the stages
# that read it. RESULTS_V and YOSYS_DEPENDENCIES follow the files already built,
# so they are left out, as are this project's own make variables, which a
# command line hands down to the flow's environment (a variant's build folder
# given there once re-synthesized the landscape). Every stage's settings come
# from one vars.sh, so they are written one at a time under a lock: two
# written at once under make -j2 mixed their variables and restarted the flow
# from synthesis.
$(FLOW_BUILD)/%.settings: flow-always
	@mkdir -p $(@D)
	@exec 9> $(FLOW_BUILD)/settings.lock; flock 9; \
	$(FLOW_ORFS) vars > /dev/null; \
	$(FLOW_HOME)/scripts/non_stage_variables.py $* \
	  | awk 'NR == FNR { skip[$$1]; next } { name = $$2; sub(/=.*/, "", name) } !(name in skip) && name !~ /^(VTX_(CELL|SRAM)_AREA|RESULTS_V|YOSYS_DEPENDENCIES|PORTRAIT_[A-Z_]+|FLOW_(BUILD|CONFIG|OUTLINE|SYNTH_FROM|VARIANT_FLOORPLAN|VARIANT_PLACE)|VTX_CHECK_[A-Z]+|VTX_SIM_BUILD|HANDOFF[A-Z_]*|VIEWS_DIR|TIMING_(DB|OUT)|VTX_SLACK_LIMIT|VTX_ESTIMATE)$$/' - $(FLOW_OBJECTS)/vars.sh > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/floorplan.settings: $(FLOW_OUTLINE)

# SYNTHESIS
# A variant takes the results of the build that it shares the netlist with
ifeq ($(FLOW_SYNTH_FROM),)
$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.settings $(FLOW_RTL) constraints/vtx_func.sdc flow/synth_keep.tcl
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $@
else
$(FLOW_BUILD)/synth.odb: $(FLOW_SYNTH_FROM)/synth.odb
	mkdir -p $(FLOW_RESULTS)
	cp $(foreach file,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc,$(FLOW_SYNTH_FROM)/results/ihp-sg13g2/vtx/base/$(file)) $(FLOW_RESULTS)/
	cp $< $@
endif

# The outline of this build's floorplan and its synthesized area, for the
# check against the frozen outline
$(FLOW_BUILD)/outline.mk: $(FLOW_BUILD)/synth.odb $(FLOW_BUILD)/floorplan.odb flow/outline.tcl flow/plan.tcl $(FLOW_VARIANT_FLOORPLAN)
	VTX_SYNTH_DB=$(abspath $<) VTX_FLOORPLAN_DB=$(abspath $(FLOW_BUILD)/floorplan.odb) VTX_OUTLINE=$(abspath $@) \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/outline.tcl) RUN_LOG_NAME_STEM=outline

# FLOORPLAN
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_BUILD)/floorplan.settings \
    flow/plan.tcl flow/keep_cells.tcl flow/scan_swap.tcl flow/pins.tcl flow/pin_table.tcl flow/macros.tcl flow/pdn.tcl \
    flow/tracks.tcl flow/fastroute.tcl $(FLOW_VARIANT_FLOORPLAN)
	$(FLOW_ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# PLACEMENT
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.settings \
    flow/pins.tcl flow/pin_table.tcl flow/scan_stitch.tcl flow/anchor.tcl flow/global_place_post.tcl flow/tie_share.tcl flow/spares.tcl flow/spare_plan.tcl flow/scan_enable_tree.tcl $(FLOW_VARIANT_PLACE)
	$(FLOW_ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $@

# CLOCK TREE
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.settings flow/clock_trunk.tcl flow/post_cts.tcl \
    flow/clock_fanout.tcl flow/clock_depth.tcl flow/clock_gate_buffers.tcl flow/clock_routing.tcl flow/clock_size.tcl constraints/vtx_func.sdc $(FLOW_RC)
	$(FLOW_ORFS_RC) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/grt.settings flow/route_layers.tcl flow/connect.tcl flow/global_route_post.tcl $(FLOW_RC)
	$(FLOW_ORFS_RC) do-grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE AND FILL CELLS
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/route.settings
	$(FLOW_ORFS_RC) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# FINAL REPORT AND GDS
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/final.settings flow/final_corners.tcl $(FLOW_RC)
	$(FLOW_ORFS_RC) FLOW_VARIANT=eco do-finish do-gds
	cp $(FLOW_ECO)/6_final.odb $@

# ECO ON THE ROUTED DATABASE
# In a flow variant of its own, so that the routed database stays as it was.
# Repair on extracted wires in rounds, each routing only the nets that it
# touched (runs/13).
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/final.settings flow/eco.tcl flow/eco_clock.tcl flow/clock_size.tcl flow/route_opens.tcl \
    flow/final_corners.tcl flow/route_layers.tcl constraints/vtx_func.sdc $(FLOW_RC)
	mkdir -p $(FLOW_ECO)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO)/5_0_eco_in.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO)/5_0_eco_in.sdc
	$(FLOW_ORFS_RC) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_ECO)/5_route.odb $@

# FLOORPLAN AND SCAN CHECK
flow-check: $(FLOW_BUILD)/place.odb
	VTX_CHECK_DB=$(abspath $<) $(FLOW_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan
