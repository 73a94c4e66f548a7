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
