# release 1.1: the saturation flag, made on a copy of the release 1.0 sources, which stay as they are
# so that the 1.0 layout rebuilds from them
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := build/eco/src
ECO_DESIGN := build/eco/design.json
ECO_BASE_FILES := design.json $(shell git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f)

.PHONY: eco-sources eco-synth

$(ECO_DESIGN): $(call stamp,$(ECO_PATCHES) $(ECO_BASE_FILES) eco/design.py eco/eco.mk)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_BASE_FILES) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	$(PYTHON) $(ECO_SOURCES)/model/make_vectors.py --out $(ECO_SOURCES)/tests/cases
	# the bench runs from the project's root, so its vectors are named from there
	sed -i 's#"tests/cases/#"$(ECO_SOURCES)/tests/cases/#' $(ECO_SOURCES)/tb/*.sv
	$(PYTHON) eco/design.py $(ECO_SOURCES) > $@

eco-sources: $(ECO_DESIGN)

# synthesis of the patched sources
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/berea_bf.v

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(call stamp,tools/synth.tcl constraints/func.sdc)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))"))
	cat $(ECO_SYNTH_DIR)/summary.txt

eco-synth: $(ECO_SYNTH_NETLIST)
