SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/vtx.toml
# The 160.32 MHz speed grade: the same sources and build, judged at 6.237 ns
CONFIG_160 := signoff/vtx_160.toml
DESIGN_160 := design_160.json
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/handoff.mk

# PORTRAIT DERIVATIVE
# The second layout, in the second chip's slot at 140.28 MHz (signoff/vtx_portrait.toml),
# built by the same flow in its own variant and folder from the landscape build's
# synthesized netlist: make portrait-place, portrait-grt, portrait-final and the like
# run the flow's targets there
CONFIG_PORTRAIT := signoff/vtx_portrait.toml
PORTRAIT_BUILD ?= build/portrait
PORTRAIT_FLOOR_FILES = flow/portrait/config.mk flow/portrait/plan.tcl flow/portrait/pin_table.tcl flow/portrait/outline.mk
PORTRAIT_PLACE_FILES = flow/portrait/anchor.tcl flow/portrait/spare_plan.tcl flow/portrait/pin_table.tcl
PORTRAIT_VARS = FLOW_BUILD=$(PORTRAIT_BUILD) FLOW_CONFIG=$(abspath flow/portrait/config.mk) FLOW_SYNTH_FROM=build/flow \
  FLOW_OUTLINE=flow/portrait/outline.mk FLOW_VARIANT_FLOORPLAN="$(PORTRAIT_FLOOR_FILES)" FLOW_VARIANT_PLACE="$(PORTRAIT_PLACE_FILES)"
PORTRAIT_MAKE = $(MAKE) --no-print-directory $(PORTRAIT_VARS)
.PHONY: portrait-synth portrait-floorplan portrait-place portrait-cts portrait-grt portrait-route portrait-eco portrait-final
portrait-synth portrait-floorplan portrait-place portrait-cts portrait-grt portrait-route portrait-eco portrait-final: build/flow/synth.odb
	$(PORTRAIT_MAKE) flow-$(@:portrait-%=%)

# Both placements side by side, the landscape at 8 threads and the derivative at 6
.PHONY: places portrait-early
places:
	$(MAKE) --no-print-directory -j2 flow-place portrait-place

portrait-early: portrait-place
	$(SIGNOFF) run $(CONFIG_PORTRAIT) --early $(PORTRAIT_BUILD)/place.odb --out build/signoff/portrait-early

# PORTRAIT CHECKS
# The floorplan check on the derivative's placement in its own layout
# (VTX_LAYOUT of its configuration), and the outline of its floorplan against
# flow/portrait/outline.mk. portrait-checks-bad breaks copies of the placement
# (an SRAM a row north of its place, an SRAM turned to R180, trk_valid on
# Metal2, trk_valid on the west edge beside bank 0, scan_in[1] 300 um west
# along the south edge) and passes only when each fails its item with another
# line than the unbroken placement.
PORTRAIT_CHECK_VARS = VTX_CHECK_CONFIG=flow/portrait/config.mk VTX_CHECK_BUILD=$(PORTRAIT_BUILD) \
  VTX_CHECK_WORK=$(abspath build/checks/portrait-orfs) VTX_SIM_BUILD=build/sim-portrait
PORTRAIT_CHECK = $(PORTRAIT_CHECK_VARS) bash tests/checks/run_check.sh
PORTRAIT_BAD_DIR ?= build/checks/portrait
PORTRAIT_BAD_CASES = sram_row_up:sram_row_error_um sram_turned:sram_orientation pin_wrong_layer:pins_edge_layer track_pin_out_of_gap:pins_track \
  scan_pin_off_chain:scan_pins_under_chains
.PHONY: portrait-floorplan-check portrait-outline-check portrait-checks-bad portrait-checks

# The landscape's own checks of the final database, each run on the
# derivative's; four-state and random start simulate the RTL, which both
# layouts share, so their runs at 140.28 MHz serve both
PORTRAIT_OWN_CHECKS = scan-shift clock-check hold-share utilization spare-check scan-enable
portrait-checks:
	failed=""; \
	for check in $(PORTRAIT_OWN_CHECKS); do $(PORTRAIT_MAKE) $(PORTRAIT_CHECK_VARS) $$check || failed="$$failed $$check"; done; \
	for check in portrait-floorplan-check portrait-outline-check; do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "portrait checks failed:$$failed"; exit 1; fi
portrait-floorplan-check: $(PORTRAIT_BUILD)/place.odb
	$(PORTRAIT_CHECK) floorplan $<

portrait-outline-check: build/flow/synth.odb
	$(PORTRAIT_MAKE) $(PORTRAIT_BUILD)/outline.mk
	bash scripts/outline_check.sh flow/portrait/outline.mk $(PORTRAIT_BUILD)/outline.mk

portrait-checks-bad: $(PORTRAIT_BUILD)/place.odb
	mkdir -p $(PORTRAIT_BAD_DIR)
	-VTX_CHECK_LOG=portrait_reference $(PORTRAIT_CHECK) floorplan $< > $(PORTRAIT_BAD_DIR)/reference.log 2>&1
	@for entry in $(PORTRAIT_BAD_CASES); do \
	  fault=$${entry%:*}; expected=$${entry#*:}; \
	  if ! VTX_BREAK=$$fault VTX_BREAK_DB=$< VTX_BREAK_OUT=$(PORTRAIT_BAD_DIR)/$$fault.odb \
	      openroad -exit -no_init -threads 2 -no_splash tests/checks/break_db.tcl > $(PORTRAIT_BAD_DIR)/$$fault.break.log 2>&1; then \
	    echo "$$fault: break_db.tcl failed (see $(PORTRAIT_BAD_DIR)/$$fault.break.log)"; exit 1; \
	  fi; \
	  VTX_CHECK_LOG=portrait_$$fault $(PORTRAIT_CHECK) floorplan $(PORTRAIT_BAD_DIR)/$$fault.odb > $(PORTRAIT_BAD_DIR)/$$fault.log 2>&1; \
	  status=$$?; \
	  before=$$(grep -m1 -E "^(PASS|FAIL) $$expected " $(PORTRAIT_BAD_DIR)/reference.log); \
	  after=$$(grep -m1 "^FAIL $$expected " $(PORTRAIT_BAD_DIR)/$$fault.log); \
	  echo "$$fault: check_floorplan exit $$status, $${before:-no line} -> $${after:-no FAIL $$expected}"; \
	  [ $$status -ne 0 ] && [ -n "$$after" ] && [ "$$after" != "$$before" ] || exit 1; \
	done

.PHONY: all test ci generated check-generated test-model function mutants coverage four-state four-state-bad scan-shift scan-shift-bad floorplan-check clock-check clock-check-bad hold-share utilization checks-bad outline-check outline-check-bad early random-start random-start-ci random-start-bad power-activity sram-use signoff clean

all: test

# GENERATED SOURCES
generated:
	$(PYTHON) model/gen_taps.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) scripts/design_grade.py --design design.json --out $(DESIGN_160)
	$(PYTHON) tests/equiv/gen_ref.py
	$(PYTHON) scripts/power_sources.py --out signoff/vtx.power.toml
	$(PYTHON) scripts/power_sources.py --die 1373.40 1779.36 --out signoff/vtx_portrait.power.toml

check-generated: generated
	git diff --exit-code -- rtl/vtx_taps_pkg.sv doc/tap_table.rst tests/cases $(DESIGN_160) tests/equiv/ref \
	  signoff/vtx.power.toml signoff/vtx_portrait.power.toml
	$(PYTHON) tests/equiv/gen_ref.py --check

# MODEL
test-model:
	$(PYTHON) -m unittest discover -s model -v

# FUNCTION
# Each target runs at 140.28 MHz; its -160 twin runs the same bench at the
# 160.32 MHz grade's period
.PHONY: function-160 mutants-160 coverage-160 four-state-160 random-start-160 random-start-ci-160
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/function

function-160:
	$(SIGNOFF) run $(CONFIG_160) --only lock,design,bench --out build/signoff/function-160

# A fixed core count, so that mutant runs repeat alike beside other jobs
mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j 8 --out build/signoff/mutants

mutants-160:
	$(SIGNOFF) run $(CONFIG_160) --only mutants -j 8 --out build/signoff/mutants-160

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

coverage-160:
	$(SIGNOFF) run $(CONFIG_160) --only coverage --out build/signoff/coverage-160

four-state:
	bash scripts/four_state.sh

four-state-160:
	VTX_DESIGN=$(DESIGN_160) bash scripts/four_state.sh

# Each own check must fail on its bad input
four-state-bad:
	! bash scripts/four_state.sh --bad

# RST_N WHILE HRESETN IS LOW
# The own bench tests/core_reset/: after rst_n under a low hresetn the core
# uses the register reset values until the update. Its bad input is a fault
# of the sign-off configuration (make faults).
.PHONY: core-reset core-reset-160
core-reset:
	bash scripts/core_reset.sh

core-reset-160:
	VTX_DESIGN=$(DESIGN_160) bash scripts/core_reset.sh

# PLANTED FAULTS
# Each [[fault]] of the sign-off configuration, planted in a copy of the
# project, must fail the run or own test that it names
.PHONY: faults
faults:
	$(SIGNOFF) run $(CONFIG) --only faults --out build/signoff/faults

# CYCLE EQUIVALENCE WITH RELEASE 1.5
# Each unit of tests/equiv/units.toml, as it is in rtl/, against its release 1.5 RTL in tests/equiv/ref/
# (written by tests/equiv/gen_ref.py from the fold commit; make equiv-ref writes it again): a miter of
# the two proved with sby, one line EQUIV PASS unit NAME or EQUIV FAIL unit NAME each, and a failure
# for any unit not proved (tests/equiv/README.md)
.PHONY: equiv equiv-bad equiv-ref
equiv:
	$(PYTHON) tests/equiv/equiv.py

equiv-ref:
	$(PYTHON) tests/equiv/gen_ref.py

# Three copies of rtl/ with a fault, each of which must fail: vtx_bank with its A2 valid register
# turned into a wire (a counterexample), vtx_bank with an SRAM clocked from scan_en (refused as a unit
# of two clocks), and a change to the top, which no unit elaborates (refused for coverage)
EQUIV_BAD_RTL = build/equiv/rtl-bad
equiv-bad:
	rm -rf $(EQUIV_BAD_RTL) && mkdir -p $(EQUIV_BAD_RTL) && cp rtl/*.sv $(EQUIV_BAD_RTL)/
	sed -i -e '/^      a2_valid <= /d' \
	  -e 's|^  assign run = ~stall;$$|&\n  assign a2_valid = a1_valid;  // equiv-bad: the A2 valid register removed|' \
	  $(EQUIV_BAD_RTL)/vtx_bank.sv
	test "$$(diff rtl/vtx_bank.sv $(EQUIV_BAD_RTL)/vtx_bank.sv | grep -c '^[<>]')" = 3
	$(PYTHON) tests/equiv/equiv.py --bad vtx_bank --rtl $(EQUIV_BAD_RTL)
	rm -rf $(EQUIV_BAD_RTL)-clock && mkdir -p $(EQUIV_BAD_RTL)-clock && cp rtl/*.sv $(EQUIV_BAD_RTL)-clock/
	sed -i 's/^      .clk           (memory_clk),$$/      .clk           (scan_en),/' $(EQUIV_BAD_RTL)-clock/vtx_bank.sv
	test "$$(diff rtl/vtx_bank.sv $(EQUIV_BAD_RTL)-clock/vtx_bank.sv | grep -c '^[<>]')" = 2
	! $(PYTHON) tests/equiv/equiv.py --rtl $(EQUIV_BAD_RTL)-clock vtx_bank > $(EQUIV_BAD_RTL)-clock.log 2>&1
	cat $(EQUIV_BAD_RTL)-clock.log
	grep -q "^EQUIV FAIL unit vtx_bank: ERROR .*not a one-clock unit" $(EQUIV_BAD_RTL)-clock.log
	rm -rf $(EQUIV_BAD_RTL)-top && mkdir -p $(EQUIV_BAD_RTL)-top && cp rtl/*.sv $(EQUIV_BAD_RTL)-top/
	sed -i 's/^  assign stall = res_valid & ~res_ready;$$/  assign stall = res_valid;/' $(EQUIV_BAD_RTL)-top/vtx.sv
	test "$$(diff rtl/vtx.sv $(EQUIV_BAD_RTL)-top/vtx.sv | grep -c '^[<>]')" = 2
	! $(PYTHON) tests/equiv/equiv.py --rtl $(EQUIV_BAD_RTL)-top > $(EQUIV_BAD_RTL)-top.log 2>&1
	cat $(EQUIV_BAD_RTL)-top.log
	grep -q "^EQUIV FAIL coverage: vtx.sv " $(EQUIV_BAD_RTL)-top.log

# The plan's capture gates without the stall (design review F1): not cycle-equivalent, since a read
# in the cycle before a stall changes the capture flops while A2 still holds the earlier word
EQUIV_CAPTURE_RTL = build/equiv/capture-gate
.PHONY: equiv-capture-gate
equiv-capture-gate:
	rm -rf $(EQUIV_CAPTURE_RTL) && mkdir -p $(EQUIV_CAPTURE_RTL) && cp rtl/*.sv $(EQUIV_CAPTURE_RTL)/
	sed -i 's/^      .enable      (run & read_done),$$/      .enable      (read_done),/' $(EQUIV_CAPTURE_RTL)/vtx_bank.sv
	test "$$(diff rtl/vtx_bank.sv $(EQUIV_CAPTURE_RTL)/vtx_bank.sv | grep -c '^[<>]')" = 2
	$(PYTHON) tests/equiv/equiv.py --bad vtx_bank --rtl $(EQUIV_CAPTURE_RTL)

# SCAN SHIFT THROUGH EVERY CHAIN
scan-shift:
	bash scripts/scan_shift.sh $(FLOW_FINAL)/6_final.odb

scan-shift-bad:
	! bash scripts/scan_shift.sh --bad $(FLOW_RESULTS)/3_place.odb

# OWN PHYSICAL CHECKS
floorplan-check: $(FLOW_BUILD)/place.odb
	bash tests/checks/run_check.sh floorplan $(FLOW_BUILD)/place.odb

# The final tree, extracted with sign-off's RC corners
clock-check:
	bash tests/checks/run_check.sh clock $(FLOW_FINAL)/6_final.odb LAYER_PARASITICS_FILE=$(abspath $(FLOW_RC))

# Four delay cells in front of one SRAM clock pin must fail the skew
clock-check-bad:
	bash tests/checks/demo.sh clock_delay

hold-share:
	bash tests/checks/run_check.sh hold_share $(FLOW_FINAL)/6_final.odb

utilization:
	bash tests/checks/run_check.sh utilization $(FLOW_FINAL)/6_final.odb

# SCAN ENABLE IN SHIFT
# Shift holds scan_en by case analysis, so its edge is timed here from the pin
# to every flop and gate scan-enable pin, at slow with the slow SPEF beside the
# database (design review H1). The bad case takes a bound of 0.5 ns, which the
# tree cannot meet, and must fail on the margin with every pin reached.
.PHONY: scan-enable scan-enable-bad
SCAN_ENABLE_BAD_LOG ?= build/checks/scan_enable_bad.log
scan-enable:
	bash tests/checks/run_check.sh scan_enable $(FLOW_FINAL)/6_final.odb

scan-enable-bad:
	mkdir -p $(dir $(SCAN_ENABLE_BAD_LOG))
	! VTX_SCAN_ENABLE_BOUND_NS=0.5 VTX_CHECK_LOG=check_scan_enable_bad bash tests/checks/run_check.sh scan_enable \
	  $(FLOW_FINAL)/6_final.odb > $(SCAN_ENABLE_BAD_LOG) 2>&1
	grep -E "^(FAIL|SUMMARY) " $(SCAN_ENABLE_BAD_LOG)
	grep -q "^PASS scan_enable_pins " $(SCAN_ENABLE_BAD_LOG)
	grep -q "^FAIL scan_enable_margin_ns -" $(SCAN_ENABLE_BAD_LOG)

# FROZEN OUTLINE
# The build takes flow/outline.mk as it stands. outline-check holds the die
# and core of this build's floorplan to it and reports the synthesized area
# and the starting utilization against it; outline-check-bad shows it failing
# on a changed core.
outline-check: $(FLOW_BUILD)/outline.mk
	bash scripts/outline_check.sh flow/outline.mk $<

outline-check-bad: $(FLOW_BUILD)/outline.mk
	sed 's/^export CORE_AREA = .*/export CORE_AREA = 10.08 11.34 1769.28 1364.58/' $< > $(FLOW_BUILD)/outline-bad.mk
	! bash scripts/outline_check.sh flow/outline.mk $(FLOW_BUILD)/outline-bad.mk > $(FLOW_BUILD)/outline-bad.log
	cat $(FLOW_BUILD)/outline-bad.log
	grep -q "^FAIL CORE_AREA: " $(FLOW_BUILD)/outline-bad.log

# SPARE CELLS
# Every spare of the placed design, with its ties and reach, in the final one
.PHONY: spare-check spare-check-bad
spare-check:
	bash tests/checks/run_check.sh spares $(FLOW_FINAL)/6_final.odb VTX_SPARE_PLAN_DB=$(abspath $(FLOW_BUILD)/place.odb)

# One spare cell removed from the placed design must fail
SPARE_CHECK_BAD_DIR ?= build/checks/spares
spare-check-bad: $(FLOW_BUILD)/place.odb
	mkdir -p $(SPARE_CHECK_BAD_DIR)
	VTX_BREAK=spare_removed VTX_BREAK_DB=$(FLOW_BUILD)/place.odb VTX_BREAK_OUT=$(SPARE_CHECK_BAD_DIR)/spare_removed.odb \
	  openroad -exit -no_init -threads 2 -no_splash tests/checks/break_db.tcl
	! VTX_CHECK_LOG=spare_removed bash tests/checks/run_check.sh spares $(SPARE_CHECK_BAD_DIR)/spare_removed.odb \
	  VTX_SPARE_PLAN_DB=$(abspath $(FLOW_BUILD)/place.odb) > $(SPARE_CHECK_BAD_DIR)/spare_removed.log 2>&1
	grep -E "^(FAIL|SUMMARY) " $(SPARE_CHECK_BAD_DIR)/spare_removed.log
	grep -q "^FAIL spares_present " $(SPARE_CHECK_BAD_DIR)/spare_removed.log

checks-bad: $(FLOW_BUILD)/place.odb
	bash tests/checks/demo.sh

# EARLY SIGN-OFF OF THE PLACED DESIGN
early: $(FLOW_BUILD)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

.PHONY: early-160
early-160: $(FLOW_BUILD)/place.odb
	$(SIGNOFF) run $(CONFIG_160) --early $(FLOW_BUILD)/place.odb --out build/signoff/early-160

# POWER BY GATE, SRAM PORT, TREE LEVEL AND FLOP PIN
# Tables from the workload activity of the last sign-off run in build/signoff/vtx
POWER_SIGNOFF ?= build/signoff/vtx
power-activity:
	VTX_SIGNOFF_DIR=$(abspath $(POWER_SIGNOFF)) VTX_POWER_OUT=$(abspath build/power) \
	  VTX_SLOW_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  openroad -no_splash -no_init -threads 4 -exit scripts/power_activity.tcl

# PATH FAMILIES, SRAM READ AND STALL AT THE BUILD'S GRADE
# Analysis aids, not checks: failing setup endpoints by family and unit, the
# SRAM read's timer lines and the stall's endpoints by class, on TIMING_DB
# with estimated wires (VTX_ESTIMATE=global_routing after global route)
.PHONY: path-families
TIMING_DB ?= $(FLOW_BUILD)/cts.odb
TIMING_OUT ?= build/analysis/$(basename $(notdir $(TIMING_DB)))
path-families:
	for script in families sram_read stall; do \
	  VTX_DB=$(TIMING_DB) VTX_OUT=$(TIMING_OUT) openroad -no_init -no_splash -threads 4 -exit scripts/analysis/$$script.tcl \
	    > $(TIMING_OUT).$$script.log 2>&1 || { tail -5 $(TIMING_OUT).$$script.log; exit 1; }; \
	done

# The derivative's, at its grade of 140.28 MHz
.PHONY: portrait-path-families
portrait-path-families:
	$(MAKE) --no-print-directory path-families TIMING_DB=$(PORTRAIT_BUILD)/grt.odb VTX_ESTIMATE=global_routing \
	  TIMING_OUT=build/analysis/portrait_grt VTX_CLK_PERIOD=7.128 VTX_TRACK_NS=2.85 VTX_RES_READY_NS=3.2 VTX_RESULT_NS=3.55

# SRAM ACCESSES WHOSE DATA IS NOT USED, IN THE WORKLOAD
sram-use:
	bash scripts/sram_use.sh

# REGISTERS FROM RANDOM CONTENTS
# Every bench run from 64 random starts. CI runs seeds 1 to 8, which include
# every seed that failed while the bench held both resets low from time 0.
random-start:
	bash scripts/random_start.sh $$(seq 1 64)

random-start-ci:
	bash scripts/random_start.sh 1 2 3 4 5 6 7 8

random-start-160:
	bash scripts/random_start.sh --design=$(DESIGN_160) $$(seq 1 64)

random-start-ci-160:
	bash scripts/random_start.sh --design=$(DESIGN_160) 1 2 3 4 5 6 7 8

# Seed 5 fails in every run when both resets are low from time 0
random-start-bad:
	bash scripts/random_start.sh --bad 5; test $$? = 1

# LATENCY AT EVERY PEAK-LIST DEPTH
# The latency case built at each accepted PEAK_DEPTH from 32 to 48, since the
# bench runs at the block's own depth only. Without the scan's pop lookahead
# depth 32 must fail.
.PHONY: latency-depths latency-depths-bad
LATENCY_DEPTHS_BAD_LOG ?= build/latency_depths/bad.log
latency-depths:
	bash scripts/latency_depths.sh

latency-depths-bad:
	mkdir -p $(dir $(LATENCY_DEPTHS_BAD_LOG))
	bash scripts/latency_depths.sh --patch=tests/latency/no_pop_lookahead.patch 32 | tee $(LATENCY_DEPTHS_BAD_LOG); \
	  test $${PIPESTATUS[0]} = 1
	grep -q "^LATENCY-DEPTHS depth 32: [0-9]* cycles, FAIL" $(LATENCY_DEPTHS_BAD_LOG)

# CONTINUOUS INTEGRATION
test: check-generated test-model function function-160 four-state four-state-160 core-reset core-reset-160 random-start-ci random-start-ci-160

ci: test

# WHOLE SIGN-OFF
# One synthesis, then both layouts to GDS side by side (the landscape at 8
# threads, the derivative at 6), every own script on both, both hand-offs,
# then the three sign-offs side by side, each recording its figures in
# runs/signoff.csv. Four-state, random start and core reset simulate the RTL,
# so their 140.28 MHz runs serve both layouts. Each target fails at its end if any of
# its parts failed.
OWN_CHECKS = scan-shift floorplan-check clock-check hold-share utilization outline-check spare-check scan-enable
OWN_CHECKS_GRADE = four-state random-start core-reset
SIGNOFF_JOBS = 5

.PHONY: layouts signoff-140 signoff-160 signoff-portrait
layouts:
	$(MAKE) --no-print-directory -j2 flow-final portrait-final

signoff: layouts
	failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory portrait-checks || failed="$$failed portrait-checks"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory portrait-handoff || failed="$$failed portrait-handoff"; \
	$(MAKE) --no-print-directory -j3 signoff-140 signoff-160 signoff-portrait || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

signoff-140: $(FLOW_BUILD)/final.odb
	failed=""; \
	for check in $(OWN_CHECKS_GRADE); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "140.28 MHz failed:$$failed"; exit 1; fi

signoff-160: $(FLOW_BUILD)/final.odb
	failed=""; \
	for check in $(OWN_CHECKS_GRADE); do $(MAKE) --no-print-directory $$check-160 || failed="$$failed $$check-160"; done; \
	$(SIGNOFF) run $(CONFIG_160) -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "160.32 MHz failed:$$failed"; exit 1; fi

signoff-portrait: $(PORTRAIT_BUILD)/final.odb
	$(SIGNOFF) run $(CONFIG_PORTRAIT) -j $(SIGNOFF_JOBS) --record

clean:
	rm -rf build/*


ci-steps:
	@echo check-generated test-model function function-160 equiv equiv-bad mutants coverage four-state four-state-160 four-state-bad core-reset core-reset-160 faults random-start-ci random-start-ci-160 random-start-bad places early early-160 portrait-early portrait-floorplan-check floorplan-check outline-check outline-check-bad spare-check-bad port-check-views port-check-bad pin-table-check portrait-port-check-table portrait-port-check-bad
