# release 1.4: the stall flag, made on a copy of the release 1.3 sources. The sources in rtl/, tb/,
# model/ and tests/ stay those of release 1.3, so that make rebuilds the 1.3 database from them; the
# patches in eco/ are applied to a copy in build/eco/src, whose vectors are made again by its model.
PATCHES := $(sort $(wildcard eco/*.patch))
PATCHED_SOURCES := build/eco/src
PATCHED_DESIGN := build/eco/design.json
PATCHED_BASE_FILES := design.json $(shell git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f)
PATCHED_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(PATCHED_DESIGN)'))['files']))")

.PHONY: eco-sources

$(PATCHED_DESIGN): $(call stamp,$(PATCHES) $(PATCHED_BASE_FILES) eco/design.py eco/eco.mk)
	rm -rf $(PATCHED_SOURCES)
	mkdir -p $(PATCHED_SOURCES)
	cp --parents $(PATCHED_BASE_FILES) $(PATCHED_SOURCES)/
	for patch in $(PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(PATCHED_SOURCES) < $$patch || exit 1; done
	$(PYTHON) $(PATCHED_SOURCES)/model/make_vectors.py --out $(PATCHED_SOURCES)/tests/cases
	# the bench runs from the project's root, so its vectors are named from there
	sed -i 's#"tests/cases/#"$(PATCHED_SOURCES)/tests/cases/#' $(PATCHED_SOURCES)/tb/*.sv
	$(PYTHON) eco/design.py $(PATCHED_SOURCES) > $@

eco-sources: $(PATCHED_DESIGN)
