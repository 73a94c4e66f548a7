# RELEASE 1.5: METAL-ONLY FIX OF RELEASE 1.4
# The change (STATUS bit EMPTY, ID revision 02) is a set of patches in eco/
# that make applies to a copy of the sources in build/eco/src. The RTL, bench
# and model of release 1.4 stay as they are, so the flow still builds 1.4's
# database; the ECO then makes the change on that database with its spare
# cells, and the configuration signoff/vtx_eco_status.toml judges the result
# against the copy.
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch
ECO_CONFIG := signoff/vtx_eco_status.toml

.PHONY: eco-src eco-function eco-test-model eco-old-rtl

# THE PATCHED COPY
# Sources, bench, model and cases copied afresh on every run, the patches
# applied with patch -p1, and design.json rewritten to name the copy.
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*) eco/design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for p in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$p || exit 1; done
	$(PYTHON) eco/design.py --src $(ECO_SRC) --out $@

# The model's unit tests on the patched model
eco-test-model: eco-src
	$(PYTHON) -m unittest discover -s $(ECO_SRC)/model -v

# The bench on the patched copy
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-function

# THE PATCHED COPY SYNTHESIZED AGAIN
# The flow's own synthesis in a build folder of its own; its netlist is
# files.synth of the ECO's sign-off
ECO_FLOW = $(ECO_BUILD)/flow
ECO_SYNTH = $(ECO_FLOW)/results/ihp-sg13g2/vtx/base/1_2_yosys.v

.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" flow-synth

# THE ECO ON RELEASE 1.4'S ROUTED DATABASE
# The plan finds the nets that the fix taps by their function in 1.4's
# netlist; the fix takes spares for its gates and flops, moves pins and routes
# the touched nets, in a flow variant of its own, whose final report and GDS
# are the flow's own steps
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_VARIANT = eco_status
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/vtx/$(ECO_VARIANT)

.PHONY: eco-plan eco-status
eco-plan: $(ECO_BUILD)/plan.tcl
eco-status: $(ECO_BUILD)/status.odb

$(ECO_BUILD)/plan.tcl: $(FLOW_BUILD)/final.odb eco/status_plan.py eco/netlist.py
	mkdir -p $(@D)
	$(PYTHON) eco/status_plan.py plan --netlist $(FLOW_FINAL)/6_final.v --liberty $(ECO_LIBERTY) \
	  --out $@ --report $(ECO_BUILD)/cone.txt

$(ECO_BUILD)/status.odb: $(ECO_BUILD)/plan.tcl eco/status_fix.tcl $(FLOW_BUILD)/final.odb flow/route_opens.tcl flow/route_layers.tcl \
    flow/final_corners.tcl $(FLOW_RC)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_FINAL)/6_final.odb $(ECO_RESULTS)/6_0_status_in.odb
	cp $(FLOW_FINAL)/6_final.sdc $(ECO_RESULTS)/6_0_status_in.sdc
	$(FLOW_ORFS_RC) FLOW_VARIANT=$(ECO_VARIANT) VTX_ECO_PLAN=$(abspath $<) run RUN_SCRIPT=$(abspath eco/status_fix.tcl) RUN_LOG_NAME_STEM=5_5_status
	$(FLOW_ORFS_RC) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds
	cp $(ECO_RESULTS)/status_spares.txt $(ECO_BUILD)/spares_taken.txt
	cp $(ECO_RESULTS)/6_final.odb $@
