# ECO: RESOLUTION CLASS 3 TAPS
# The patched copy (eco/source.mk) is synthesized again for the equivalence
# check, and the logic patch is made on the routed release 1.0 database in a
# flow variant of its own. These rules read the release 1.0 database as built
# (make flow-final) and never remake it, so that they can run beside its own
# sign-off without both makes writing the stage settings.
ECO_START = $(FLOW_ECO)/6_final.odb
ECO_NAME = eco_taps
ECO_CONFIG = signoff/vtx_$(ECO_NAME).toml
ECO_DESIGN = build/eco/design.json
ECO_FLOW = build/eco/flow
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/vtx/$(ECO_NAME)
ECO_HANDOFF = build/handoff-$(ECO_NAME)

.PHONY: eco-synth eco-layout eco-checks eco-bench-base eco-bench-base-bad eco-handoff eco-views eco-signoff signoff-base

# SYNTHESIS OF THE PATCHED COPY
eco-synth: $(ECO_FLOW)/synth.odb

$(ECO_FLOW)/synth.odb: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(abspath $@) FLOW_BUILD=$(abspath $(ECO_FLOW)) \
	  FLOW_RTL="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")"

# LOGIC PATCH ON THE ROUTED DATABASE
eco-layout: $(FLOW_BUILD)/$(ECO_NAME).odb

$(ECO_RESULTS)/5_route.odb: $(ECO_START) $(ECO_DESIGN) eco/taps.tcl flow/route_layers.tcl flow/connect.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_RESULTS)/6_0_taps_in.odb
	cp $(FLOW_ECO)/6_final.sdc $(ECO_RESULTS)/6_0_taps_in.sdc
	VTX_TAPS_OLD=$(abspath rtl/vtx_taps_pkg.sv) VTX_TAPS_NEW=$(abspath $(ECO_SRC)/rtl/vtx_taps_pkg.sv) \
	  $(FLOW_ORFS_RC) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(abspath eco/taps.tcl) RUN_LOG_NAME_STEM=6_0_taps

# Final report at sign-off's RC corners, and the GDS
$(FLOW_BUILD)/$(ECO_NAME).odb: $(ECO_RESULTS)/5_route.odb flow/final_corners.tcl $(FLOW_RC)
	$(FLOW_ORFS_RC) FLOW_VARIANT=$(ECO_NAME) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.odb $@

# OWN CHECKS OF THE ECO DATABASE
# Those of the layout that the ECO changed; the floorplan and outline are the
# release 1.0 ones
ECO_CHECKS = scan-shift clock-check hold-share utilization

eco-checks: $(FLOW_BUILD)/$(ECO_NAME).odb
	failed=""; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_FINAL=$(ECO_RESULTS) VTX_CHECK_WORK=$(abspath build/checks-$(ECO_NAME)) VTX_SIM_BUILD=build/sim-$(ECO_NAME) \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PATCHED BENCH ON THE RELEASE 1.0 NETLIST
# Every gate-level run of the patched bench must pass on the patched copy's
# netlist and fail on the release 1.0 database's. On the ECO's own database
# the same judgement fails (eco-bench-base-bad).
eco-bench-base: $(ECO_FLOW)/synth.odb $(ECO_START) $(ECO_DESIGN)
	-$(SIGNOFF) run $(ECO_CONFIG) --only gatesim -D variant=eco --out build/signoff/eco-bench-base
	$(PYTHON) eco/bench_on_base.py build/signoff/eco-bench-base/report.json

eco-bench-base-bad: $(FLOW_BUILD)/$(ECO_NAME).odb $(ECO_FLOW)/synth.odb
	-$(SIGNOFF) run $(ECO_CONFIG) --only gatesim --out build/signoff/eco-bench-base-bad
	! $(PYTHON) eco/bench_on_base.py build/signoff/eco-bench-base-bad/report.json

# HAND-OFF VIEWS OF THE ECO
# Its abstract's pins must equal those of release 1.0
eco-handoff: $(FLOW_BUILD)/$(ECO_NAME).odb
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_REFERENCE_LEF=views/vtx.lef

eco-views: eco-handoff
	mkdir -p views/$(ECO_NAME)
	cp $(ECO_HANDOFF)/vtx.lef $(ECO_HANDOFF)/vtx_*.lib views/$(ECO_NAME)/

# SIGN-OFF OF THE ECO
eco-signoff: $(FLOW_BUILD)/$(ECO_NAME).odb $(ECO_FLOW)/synth.odb
	failed=""; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory eco-bench-base || failed="$$failed eco-bench-base"; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed eco-handoff"; \
	$(SIGNOFF) run $(ECO_CONFIG) --record || failed="$$failed eco-signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
