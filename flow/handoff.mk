# HAND-OFF VIEWS
# Built from one final routed database, the flow's by default.
# HANDOFF_RESULTS points at the ECO stage's results once that stage is used,
# and HANDOFF at another folder for a second set of views.
HANDOFF_RESULTS ?= $(FLOW_FINAL)
HANDOFF ?= build/handoff
HANDOFF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_LIBERTY = $(HANDOFF_CORNERS:%=$(HANDOFF)/vtx_%.lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/vtx_$(mode).%.sdc) $(foreach grade,$(HANDOFF_OTHER_GRADES),$(HANDOFF_CORNERS:%=$(HANDOFF)/vtx_$(mode)_$(grade).%.sdc)))
# The build's grade is 160.32 MHz (flow/grade.mk); the boundary constraints of
# the 140.28 MHz grade are written beside them with the grade in their names.
# A build at 140.28 MHz alone sets HANDOFF_OTHER_GRADES empty.
HANDOFF_OTHER_GRADES ?= 140
HANDOFF_GRADE_140 = HANDOFF_GRADE=140 VTX_CLK_PERIOD=7.128 VTX_TRACK_NS=2.85 VTX_RES_READY_NS=3.2 VTX_RESULT_NS=3.55
HANDOFF_TIMING = $(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,block view block_ocv view_ocv,$(HANDOFF)/timing/$(kind).$(corner).txt))
HANDOFF_RUN = $(FLOW_ORFS) WORK_HOME=$(abspath $(HANDOFF)/work) NUM_CORES=2 \
  HANDOFF_DB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) HANDOFF_DIR=$(abspath $(HANDOFF)) run
# The flow's short corner name (slow, fast) of a full one
handoff_corner = $(firstword $(subst _, ,$(1)))

VIEWS_LIBERTY = $(HANDOFF_CORNERS:%=views/vtx_%.lib)

# The timing model's constraints stay for the chip's own checks of the views
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF)/vtx_func_model.%.sdc)

.PHONY: handoff views port-check port-check-views port-check-bad pin-table-check view-timing

handoff: $(HANDOFF)/vtx.gds $(HANDOFF)/vtx.lef $(HANDOFF)/vtx.physical.v $(HANDOFF_LIBERTY) $(HANDOFF_SDC) port-check view-timing

# GDS
# The flow's GDS already holds the SRAMs' layout
$(HANDOFF)/vtx.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLISTS AND PARASITICS
$(HANDOFF)/vtx.lef $(HANDOFF)/vtx.v $(HANDOFF)/vtx.physical.v $(HANDOFF)/vtx.slow.spef $(HANDOFF)/vtx.fast.spef &: \
    $(HANDOFF_RESULTS)/6_final.odb flow/handoff.tcl flow/layer_rc.tcl
	mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_layout

# CONSTRAINTS AT THE BOUNDARY
# Each mode at each corner, and for the timing model the functional mode
# without driving cells
$(HANDOFF)/vtx_func.%.sdc $(HANDOFF)/vtx_func_model.%.sdc: $(HANDOFF)/vtx.slow.spef constraints/vtx_func.sdc flow/handoff_sdc.tcl
	$(HANDOFF_RUN) HANDOFF_MODE=func HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_CORNER_NAME=$* \
	  RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_func_$*

$(HANDOFF)/vtx_shift.%.sdc: $(HANDOFF)/vtx.slow.spef constraints/vtx_shift.sdc flow/handoff_sdc.tcl
	$(HANDOFF_RUN) HANDOFF_MODE=shift HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_CORNER_NAME=$* \
	  RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_shift_$*

$(HANDOFF)/vtx_func_140.%.sdc: $(HANDOFF)/vtx.slow.spef constraints/vtx_func.sdc flow/handoff_sdc.tcl
	$(HANDOFF_RUN) $(HANDOFF_GRADE_140) HANDOFF_MODE=func HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_CORNER_NAME=$* \
	  RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_func_140_$*

$(HANDOFF)/vtx_shift_140.%.sdc: $(HANDOFF)/vtx.slow.spef constraints/vtx_shift.sdc flow/handoff_sdc.tcl
	$(HANDOFF_RUN) $(HANDOFF_GRADE_140) HANDOFF_MODE=shift HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_CORNER_NAME=$* \
	  RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_shift_140_$*

# LIBERTY
# One session for each corner, which also times the block at its ports
$(HANDOFF)/vtx_%.lib $(HANDOFF)/timing/block.%.txt $(HANDOFF)/timing/block_ocv.%.txt: $(HANDOFF)/vtx_func_model.%.sdc flow/handoff_liberty.tcl scripts/view_timing_report.tcl
	$(HANDOFF_RUN) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_CORNER_NAME=$* \
	  RUN_SCRIPT=$(abspath flow/handoff_liberty.tcl) RUN_LOG_NAME_STEM=handoff_liberty_$*

# VIEWS AGAINST THE BLOCK
$(HANDOFF)/timing/view.%.txt $(HANDOFF)/timing/view_ocv.%.txt: $(HANDOFF)/vtx_%.lib $(HANDOFF)/vtx.lef $(HANDOFF)/vtx.v scripts/view_timing.tcl scripts/view_timing_report.tcl
	mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_CORNER_NAME=$* \
	  RUN_SCRIPT=$(abspath scripts/view_timing.tcl) RUN_LOG_NAME_STEM=view_timing_$*

view-timing: $(HANDOFF_TIMING)
	$(PYTHON) scripts/view_timing.py --out $(HANDOFF)/timing/comparison.txt $(HANDOFF_TIMING)

# The chip is routed to release 1.1's abstract, so every later abstract must
# have its pins, supply shapes and size exactly
HANDOFF_REFERENCE_LEF ?= views/release_1.1/vtx.lef
HANDOFF_PORT_CHECK ?=

port-check: $(HANDOFF)/vtx.lef $(HANDOFF_LIBERTY) $(HANDOFF)/vtx.v $(HANDOFF_REFERENCE_LEF)
	$(PYTHON) scripts/port_check.py --antenna --lef $(HANDOFF)/vtx.lef $(HANDOFF_LIBERTY:%=--liberty %) --verilog $(HANDOFF)/vtx.v \
	  $(HANDOFF_REFERENCE_LEF:%=--reference-lef %) $(HANDOFF_PORT_CHECK)

# COMMITTED VIEWS
# Copied from the hand-off build; sign-off's rebuilt check holds them equal
VIEWS_DIR ?= views
views: $(HANDOFF)/vtx.lef $(HANDOFF_LIBERTY)
	mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# The committed views against the RTL's ports, which needs no layout
port-check-views:
	$(PYTHON) scripts/port_check.py --antenna --lef views/vtx.lef $(VIEWS_LIBERTY:%=--liberty %) --verilog rtl/vtx.sv \
	  --reference-lef $(HANDOFF_REFERENCE_LEF)

# Each bad copy must fail: a pin of the LEF turned round, a bit gone from one
# Liberty bus, the antenna figure gone from one input and from one output, and
# against the reference abstract one signal pin moved by a track, one supply
# rectangle narrowed and the size grown by a site. The antenna cases need an
# abstract with figures, which views/vtx.lef has from release 1.1 on.
PORT_CHECK_BAD_LEF ?= views/vtx.lef
PORT_CHECK_BAD_DIR ?= build/port-check

port-check-bad:
	mkdir -p $(PORT_CHECK_BAD_DIR)
	sed '/^  PIN trk_last$$/,/^  END trk_last$$/s/DIRECTION INPUT/DIRECTION OUTPUT/' $(PORT_CHECK_BAD_LEF) > $(PORT_CHECK_BAD_DIR)/vtx.lef
	! cmp -s $(PORT_CHECK_BAD_LEF) $(PORT_CHECK_BAD_DIR)/vtx.lef
	! $(PYTHON) scripts/port_check.py --lef $(PORT_CHECK_BAD_DIR)/vtx.lef $(VIEWS_LIBERTY:%=--liberty %) --verilog rtl/vtx.sv
	sed '/^    pin("res_z0\[5\]") {$$/,/^    }$$/d' views/vtx_fast_1p32V_m40C.lib > $(PORT_CHECK_BAD_DIR)/vtx_fast_1p32V_m40C.lib
	! cmp -s views/vtx_fast_1p32V_m40C.lib $(PORT_CHECK_BAD_DIR)/vtx_fast_1p32V_m40C.lib
	! $(PYTHON) scripts/port_check.py --lef $(PORT_CHECK_BAD_LEF) --liberty views/vtx_slow_1p08V_125C.lib \
	  --liberty $(PORT_CHECK_BAD_DIR)/vtx_fast_1p32V_m40C.lib --verilog rtl/vtx.sv
	sed '/^  PIN trk_valid$$/,/^  END trk_valid$$/{/ANTENNAGATEAREA/d}' $(PORT_CHECK_BAD_LEF) > $(PORT_CHECK_BAD_DIR)/vtx_gate.lef
	! cmp -s $(PORT_CHECK_BAD_LEF) $(PORT_CHECK_BAD_DIR)/vtx_gate.lef
	! $(PYTHON) scripts/port_check.py --antenna --lef $(PORT_CHECK_BAD_DIR)/vtx_gate.lef $(VIEWS_LIBERTY:%=--liberty %) --verilog rtl/vtx.sv
	sed '/^  PIN res_valid$$/,/^  END res_valid$$/{/ANTENNADIFFAREA/d}' $(PORT_CHECK_BAD_LEF) > $(PORT_CHECK_BAD_DIR)/vtx_diff.lef
	! cmp -s $(PORT_CHECK_BAD_LEF) $(PORT_CHECK_BAD_DIR)/vtx_diff.lef
	! $(PYTHON) scripts/port_check.py --antenna --lef $(PORT_CHECK_BAD_DIR)/vtx_diff.lef $(VIEWS_LIBERTY:%=--liberty %) --verilog rtl/vtx.sv
	awk '/^  PIN trk_last$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.48; $$5 += 0.48 } /^  END trk_last$$/ { pin = 0 } { print }' \
	  $(HANDOFF_REFERENCE_LEF) > $(PORT_CHECK_BAD_DIR)/vtx_moved.lef
	! cmp -s $(HANDOFF_REFERENCE_LEF) $(PORT_CHECK_BAD_DIR)/vtx_moved.lef
	! $(PYTHON) scripts/port_check.py --lef $(PORT_CHECK_BAD_DIR)/vtx_moved.lef $(VIEWS_LIBERTY:%=--liberty %) --verilog rtl/vtx.sv \
	  --reference-lef $(HANDOFF_REFERENCE_LEF)
	awk '/^  PIN VDD$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$4 -= 0.5; done = 1 } /^  END VDD$$/ { pin = 0 } { print }' \
	  $(HANDOFF_REFERENCE_LEF) > $(PORT_CHECK_BAD_DIR)/vtx_supply.lef
	! cmp -s $(HANDOFF_REFERENCE_LEF) $(PORT_CHECK_BAD_DIR)/vtx_supply.lef
	! $(PYTHON) scripts/port_check.py --lef $(PORT_CHECK_BAD_DIR)/vtx_supply.lef $(VIEWS_LIBERTY:%=--liberty %) --verilog rtl/vtx.sv \
	  --reference-lef $(HANDOFF_REFERENCE_LEF)
	awk '$$1 == "SIZE" && $$3 == "BY" { $$2 += 0.48 } { print }' $(HANDOFF_REFERENCE_LEF) > $(PORT_CHECK_BAD_DIR)/vtx_size.lef
	! cmp -s $(HANDOFF_REFERENCE_LEF) $(PORT_CHECK_BAD_DIR)/vtx_size.lef
	! $(PYTHON) scripts/port_check.py --lef $(PORT_CHECK_BAD_DIR)/vtx_size.lef $(VIEWS_LIBERTY:%=--liberty %) --verilog rtl/vtx.sv \
	  --reference-lef $(HANDOFF_REFERENCE_LEF)

# PIN TABLE
# Both layouts' pin tables against ones made again from their abstracts, and
# a copy with one pin moved, which must fail
pin-table-check:
	$(PYTHON) scripts/pin_table.py --check --lef $(HANDOFF_REFERENCE_LEF)
	$(PYTHON) scripts/pin_table.py --check --layout portrait --lef views/vtx.lef --table flow/portrait/pin_table.tcl
	mkdir -p $(PORT_CHECK_BAD_DIR)
	awk '$$1 == "trk_last" { $$4 += 0.42 } { print }' flow/pin_table.tcl > $(PORT_CHECK_BAD_DIR)/pin_table.tcl
	! cmp -s flow/pin_table.tcl $(PORT_CHECK_BAD_DIR)/pin_table.tcl
	! $(PYTHON) scripts/pin_table.py --check --lef $(HANDOFF_REFERENCE_LEF) --table $(PORT_CHECK_BAD_DIR)/pin_table.tcl

# PORTRAIT DERIVATIVE
# Its views come from its own flow's final results (the Makefile's
# PORTRAIT_MAKE) at its one grade, 140.28 MHz, which flow/portrait/config.mk
# gives, so the boundary constraints have no grade in their names.
PORTRAIT_HANDOFF ?= build/handoff-portrait
PORTRAIT_VIEWS ?= views/portrait
PORTRAIT_PIN_TABLE = flow/portrait/pin_table.tcl
PORTRAIT_DIE = $(shell awk '$$2 == "DIE_AREA" { print $$6, $$7 }' flow/portrait/outline.mk)

# Its pins keep the sides, order along each edge and layers of the landscape
# abstract at the places of its own pin table. Its first committed abstract
# becomes the reference once it exists, as release 1.1's is for the landscape.
PORTRAIT_PORT_CHECK = --pin-table $(PORTRAIT_PIN_TABLE) --edges-lef views/vtx.lef --die $(PORTRAIT_DIE)
PORTRAIT_HANDOFF_MAKE = $(PORTRAIT_MAKE) HANDOFF=$(PORTRAIT_HANDOFF) HANDOFF_OTHER_GRADES= \
  HANDOFF_REFERENCE_LEF=$(wildcard $(PORTRAIT_VIEWS)/vtx.lef) HANDOFF_PORT_CHECK="$(PORTRAIT_PORT_CHECK)"

.PHONY: portrait-handoff portrait-views portrait-port-check-table portrait-port-check-bad

portrait-handoff:
	$(PORTRAIT_HANDOFF_MAKE) handoff

# The port check runs first, because the committed abstract fixes the pins of
# every later build
portrait-views:
	$(PORTRAIT_HANDOFF_MAKE) VIEWS_DIR=$(PORTRAIT_VIEWS) port-check views

# The pin table alone, which needs no layout
portrait-port-check-table:
	$(PYTHON) scripts/port_check.py --pin-table $(PORTRAIT_PIN_TABLE) --edges-lef views/vtx.lef --die $(PORTRAIT_DIE)

# Each bad copy of the table must fail with its own fault: the last two track
# pins of the west edge swapped, test_mode moved from the south edge to the
# north edge, and trk_last put on Metal2
portrait-port-check-bad:
	mkdir -p $(PORT_CHECK_BAD_DIR)
	awk 'NR == FNR { if ($$1 == "trk_ready") ready = $$4; if ($$1 == "trk_last") last = $$4; next } \
	  $$1 == "trk_ready" { $$4 = last } $$1 == "trk_last" { $$4 = ready } { print }' \
	  $(PORTRAIT_PIN_TABLE) $(PORTRAIT_PIN_TABLE) > $(PORT_CHECK_BAD_DIR)/portrait_swapped.tcl
	! cmp -s $(PORTRAIT_PIN_TABLE) $(PORT_CHECK_BAD_DIR)/portrait_swapped.tcl
	! $(PYTHON) scripts/port_check.py --pin-table $(PORT_CHECK_BAD_DIR)/portrait_swapped.tcl --edges-lef views/vtx.lef --die $(PORTRAIT_DIE) \
	  > $(PORT_CHECK_BAD_DIR)/portrait_swapped.txt
	grep 'west edge from the south is trk_last' $(PORT_CHECK_BAD_DIR)/portrait_swapped.txt
	awk -v height=$(word 2,$(PORTRAIT_DIE)) '$$1 == "test_mode" { $$4 = height - $$6 / 2 } { print }' \
	  $(PORTRAIT_PIN_TABLE) > $(PORT_CHECK_BAD_DIR)/portrait_edge.tcl
	! cmp -s $(PORTRAIT_PIN_TABLE) $(PORT_CHECK_BAD_DIR)/portrait_edge.tcl
	! $(PYTHON) scripts/port_check.py --pin-table $(PORT_CHECK_BAD_DIR)/portrait_edge.tcl --edges-lef views/vtx.lef --die $(PORTRAIT_DIE) \
	  > $(PORT_CHECK_BAD_DIR)/portrait_edge.txt
	grep 'test_mode is on the north edge' $(PORT_CHECK_BAD_DIR)/portrait_edge.txt
	awk '$$1 == "trk_last" { $$2 = "Metal2" } { print }' $(PORTRAIT_PIN_TABLE) > $(PORT_CHECK_BAD_DIR)/portrait_layer.tcl
	! cmp -s $(PORTRAIT_PIN_TABLE) $(PORT_CHECK_BAD_DIR)/portrait_layer.tcl
	! $(PYTHON) scripts/port_check.py --pin-table $(PORT_CHECK_BAD_DIR)/portrait_layer.tcl --edges-lef views/vtx.lef --die $(PORTRAIT_DIE) \
	  > $(PORT_CHECK_BAD_DIR)/portrait_layer.txt
	grep 'trk_last is on \['\''Metal2'\''\]' $(PORT_CHECK_BAD_DIR)/portrait_layer.txt
