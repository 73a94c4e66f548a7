ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/taps.patch
ECO_INPUTS = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv doc/*.rst tests/cases/*)) design.json
ECO_GENERATED := rtl/vtx_taps_pkg.sv doc/tap_table.rst tests/cases

.PHONY: eco-source eco-function eco-inputs

# CONTENT OF THE COPY'S INPUTS
# The sum file is rewritten only when a sum changes, so a touched but unchanged
# source does not redo the copy.
$(ECO_BUILD)/inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) $(ECO_PATCH) eco/source.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPY OF THE SOURCES
$(ECO_BUILD)/source.stamp: $(ECO_BUILD)/inputs.sha256
	rm -rf $(ECO_SRC) $(ECO_BUILD)/carried $@
	mkdir -p $(ECO_SRC) $(ECO_BUILD)/carried
	cp --parents $(ECO_INPUTS) $(ECO_SRC)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)

# Generated files must be exactly as the patch carries them
	cd $(ECO_SRC) && cp -R --parents $(ECO_GENERATED) $(abspath $(ECO_BUILD))/carried
	$(PYTHON) $(ECO_SRC)/model/gen_taps.py
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py
	for path in $(ECO_GENERATED); do diff -r -q $(ECO_BUILD)/carried/$$path $(ECO_SRC)/$$path || exit 1; done

	cd $(ECO_SRC) && $(PYTHON) -B -m unittest discover -s model
	touch $@

eco-source: $(ECO_BUILD)/source.stamp

# DESIGN FILE OF THE COPY
# Paths move under the copy, and every bench run reads the copy's cases. The
# flow configuration and constraints stay the frozen design's.
define ECO_DESIGN_SCRIPT
import json
import sys

prefix = sys.argv[1] + "/"
with open(prefix + "design.json") as source:
    design = json.load(source)
bench = design["bench"]

for table, key in ((design, "files"), (design, "inc"), (design, "verilog"), (bench, "files"), (bench, "inc"), (bench, "data")):
    if table.get(key):
        table[key] = [prefix + path for path in table[key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = prefix + design[key]
bench["plusargs"] = [arguments + " +cases=" + prefix + "tests/cases" for arguments in bench["plusargs"]]

json.dump(design, sys.stdout, indent=1)
print()
endef
export ECO_DESIGN_SCRIPT

$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.stamp
	$(PYTHON) -c "$$ECO_DESIGN_SCRIPT" $(ECO_SRC) > $@.new
	mv $@.new $@

# FUNCTION OF THE PATCHED DESIGN
eco-function: $(ECO_BUILD)/design.json
	$(SIGNOFF) run signoff/vtx_eco_taps.toml --only lock,design,bench --out build/signoff/eco-function
