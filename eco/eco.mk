# RELEASE 1.5: METAL-ONLY FIX OF RELEASE 1.4
# The change (STATUS bit EMPTY, ID revision 02) is a set of patches in eco/
# that make applies to a copy of the sources in build/eco/src. The RTL, bench
# and model of release 1.4 stay as they are, so the flow still builds 1.4's
# database; the ECO then makes the change on that database with its spare
# cells, and the configuration signoff/vtx_eco_status.toml judges the result
# against the copy.
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch eco/four_state.patch
ECO_CONFIG := signoff/vtx_eco_status.toml

.PHONY: eco-src eco-function eco-test-model eco-old-rtl eco-bench-old-rtl eco-coverage-mutants eco-random-start eco-random-start-ci

# THE PATCHED COPY
# Sources, bench, model and cases copied afresh on every run, the patches
# applied with patch -p1, and design.json rewritten to name the copy.
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/* tests/four_state/*) eco/design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/cases tests/four_state $(ECO_SRC)/tests/
	for p in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$p || exit 1; done
	$(PYTHON) eco/design.py --src $(ECO_SRC) --out $@

# The model's unit tests on the patched model
eco-test-model: eco-src
	$(PYTHON) -m unittest discover -s $(ECO_SRC)/model -v

# The bench on the patched copy
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-function

# Coverage and mutants of the bench on the patched copy
eco-coverage-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only coverage,mutants -j 8 --out build/signoff/eco-mutants

# BENCH ON THE RTL OF RELEASE 1.4
# The patched bench and model on the unpatched RTL, which has no EMPTY and
# reads ID 0x5654_5801. The target passes only when runs fail, the directed
# EMPTY run among them, and fails when every run passes or none could run.
ECO_OLD = $(ECO_BUILD)/old
ECO_OLD_PATCHES = eco/tb.patch eco/model.patch

eco-old-rtl: $(ECO_OLD)/design.json

$(ECO_OLD)/design.json: design.json $(ECO_OLD_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*) eco/design.py
	rm -rf $(ECO_OLD)
	mkdir -p $(ECO_OLD)/tests
	cp -r rtl tb model $(ECO_OLD)/
	cp -r tests/cases $(ECO_OLD)/tests/
	for p in $(ECO_OLD_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_OLD) < $$p || exit 1; done
	$(PYTHON) eco/design.py --src $(ECO_OLD) --out $@

eco-bench-old-rtl: eco-old-rtl
	bash scripts/random_start.sh --design=$(ECO_OLD)/design.json 1 | tee $(ECO_BUILD)/old-rtl.log; test $${PIPESTATUS[0]} = 1
	grep -q "^RANDOM-START FAIL +test=status seed 1: " $(ECO_BUILD)/old-rtl.log

# REGISTERS FROM RANDOM CONTENTS ON THE PATCHED COPY
# Seeds 1 to 64 in make signoff, 1 to 8 in CI, as for release 1.4
eco-random-start: eco-src
	bash scripts/random_start.sh --design=$(ECO_SRC)/design.json $$(seq 1 64)

eco-random-start-ci: eco-src
	bash scripts/random_start.sh --design=$(ECO_SRC)/design.json 1 2 3 4 5 6 7 8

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

# OWN CHECKS ON THE ECO
# The checks of release 1.4, on the fixed database and the patched copy, in
# folders of their own
ECO_CHECK_WORK = VTX_CHECK_WORK=$(abspath build/checks/eco) VTX_SIM_BUILD=$(ECO_BUILD)/sim
ECO_ON_FINAL = $(ECO_CHECK_WORK) $(MAKE) --no-print-directory FLOW_FINAL=$(ECO_RESULTS)
ECO_OWN_CHECKS = eco-four-state eco-random-start eco-scan-shift eco-floorplan-check eco-clock-check eco-hold-share \
  eco-utilization eco-outline-check eco-spare-check eco-function-check eco-report

.PHONY: $(ECO_OWN_CHECKS) eco-spare-check-bad eco-handoff eco-views eco-signoff

eco-four-state: eco-src
	VTX_DESIGN=$(ECO_SRC)/design.json VTX_FOUR_STATE_BENCH=$(ECO_SRC)/tests/four_state/vtx_four_state_tb.sv \
	  VTX_SIM_BUILD=$(ECO_BUILD)/sim bash scripts/four_state.sh

eco-scan-shift: eco-status
	$(ECO_ON_FINAL) scan-shift

eco-floorplan-check: eco-status
	$(ECO_CHECK_WORK) bash tests/checks/run_check.sh floorplan $(ECO_RESULTS)/6_final.odb

eco-clock-check: eco-status
	$(ECO_ON_FINAL) clock-check

eco-hold-share: eco-status
	$(ECO_ON_FINAL) hold-share

eco-utilization: eco-status
	$(ECO_ON_FINAL) utilization

eco-outline-check: eco-src
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" outline-check

# The taken spares as the fix lists them, every other spare as planned
eco-spare-check: eco-status
	$(ECO_CHECK_WORK) bash tests/checks/run_check.sh spares $(ECO_RESULTS)/6_final.odb \
	  VTX_SPARE_PLAN_DB=$(abspath $(FLOW_BUILD)/place.odb) VTX_SPARES_TAKEN=$(abspath $(ECO_BUILD)/spares_taken.txt)

# A list that names a free spare in place of one taken must fail
eco-spare-check-bad: eco-status
	awk 'NR == FNR { taken[$$1]; next } FNR == 1 { for (i = 0; i < 9; i++) { name = $$1; sub(/_[0-9]+$$/, "_" i, name); \
	  if (!(name in taken)) break } $$1 = name } { print }' $(ECO_BUILD)/spares_taken.txt $(ECO_BUILD)/spares_taken.txt \
	  > $(ECO_BUILD)/spares_taken_bad.txt
	! cmp -s $(ECO_BUILD)/spares_taken.txt $(ECO_BUILD)/spares_taken_bad.txt
	! VTX_CHECK_LOG=spares_taken_bad $(ECO_CHECK_WORK) bash tests/checks/run_check.sh spares $(ECO_RESULTS)/6_final.odb \
	  VTX_SPARE_PLAN_DB=$(abspath $(FLOW_BUILD)/place.odb) VTX_SPARES_TAKEN=$(abspath $(ECO_BUILD)/spares_taken_bad.txt) \
	  > $(ECO_BUILD)/spares_taken_bad.log 2>&1
	grep -E "^(FAIL|SUMMARY) " $(ECO_BUILD)/spares_taken_bad.log

# Every register that the fix touched against the patched RTL synthesized again
eco-function-check: eco-status eco-synth
	$(PYTHON) eco/status_plan.py check --netlist $(ECO_RESULTS)/6_final.v --reference $(ECO_SYNTH) \
	  --liberty $(ECO_LIBERTY) --registers eco/status_registers.txt

# HAND-OFF VIEWS OF RELEASE 1.5
ECO_HANDOFF = build/handoff-eco
eco-handoff: eco-status
	$(MAKE) --no-print-directory HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_HANDOFF) handoff

eco-views: eco-status
	$(MAKE) --no-print-directory HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_HANDOFF) VIEWS_DIR=views/release_1.5 views

# SIGN-OFF OF RELEASE 1.5
signoff-release-1.5: $(FLOW_BUILD)/final.odb
	$(MAKE) --no-print-directory eco-status eco-synth || { echo "release 1.5 failed: the fix was not built"; exit 1; }; \
	failed=""; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed eco-handoff"; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "release 1.5 failed:$$failed"; exit 1; fi

# NEW PATHS AND REWIRED NETS
# Slack into and out of every taken flop and moved register input, per corner,
# and the rewired nets against the library's limits
.PHONY: eco-report
ECO_REPORT = $(FLOW_ORFS_RC) VTX_STATUS_SPARES=$(abspath $(ECO_BUILD)/spares_taken.txt) \
  VTX_STATUS_NETS=$(abspath $(ECO_RESULTS)/status_nets.txt) run RUN_SCRIPT=$(abspath eco/status_report.tcl)
eco-report: eco-status
	$(ECO_REPORT) FLOW_VARIANT=$(ECO_VARIANT) VTX_STATUS_REPORT=$(abspath $(ECO_BUILD)/status_report.txt) \
	  RUN_LOG_NAME_STEM=6_status_report
	cat $(ECO_BUILD)/status_report.txt

# Release 1.4's database, where the taken flops are still spares, must fail
.PHONY: eco-report-bad
eco-report-bad: eco-status
	! $(ECO_REPORT) FLOW_VARIANT=eco VTX_STATUS_REPORT=$(abspath $(ECO_BUILD)/status_report_bad.txt) \
	  RUN_LOG_NAME_STEM=6_status_report_bad > $(ECO_BUILD)/status_report_bad.log 2>&1
	grep "status report:" $(ECO_BUILD)/status_report_bad.log

# Release 1.4's netlist in place of the fixed one must fail
.PHONY: eco-function-check-bad
eco-function-check-bad: eco-synth
	! $(PYTHON) eco/status_plan.py check --netlist $(FLOW_FINAL)/6_final.v --reference $(ECO_SYNTH) \
	  --liberty $(ECO_LIBERTY) --registers eco/status_registers.txt

# PICTURES
# Layout of the fixed database, and the taken spares with the nets routed again
.PHONY: eco-picture
eco-picture: eco-status
	QT_QPA_PLATFORM=offscreen VTX_PICTURE_DB=$(ECO_RESULTS)/6_final.odb VTX_PICTURE_OUT=$(ECO_BUILD)/release15 \
	  VTX_PICTURE_TAKEN=$(ECO_BUILD)/spares_taken.txt VTX_PICTURE_NETS=$(ECO_RESULTS)/status_nets.txt \
	  openroad -no_init -exit -threads 2 scripts/picture.tcl
