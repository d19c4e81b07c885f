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

# the patched bench and RTL in the order of tb/bench.f, and the runs of the patched design
PATCHED_BENCH_LIST := build/eco/bench.f
PATCHED_BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('$(PATCHED_DESIGN)'))['bench']['plusargs']))")

$(PATCHED_BENCH_LIST): $(PATCHED_DESIGN) tb/bench.f
	sed -e 's#^rtl/#$(PATCHED_SOURCES)/rtl/#' -e 's#^tb/berea_bf_tb.sv#$(PATCHED_SOURCES)/tb/berea_bf_tb.sv#' tb/bench.f > $@

.PHONY: eco-sim eco-gate-check eco-ring-handover-sim

eco-sim: $(PATCHED_BENCH_LIST)
	$(MAKE) --no-print-directory sim SIM_LIST=$(PATCHED_BENCH_LIST) BENCH_RUNS="$(PATCHED_BENCH_RUNS)" SIM_DIR=build/eco/sim

eco-gate-check: $(PATCHED_BENCH_LIST)
	$(MAKE) --no-print-directory gate-check GATE_CHECK_LIST=$(PATCHED_BENCH_LIST) BENCH_RUNS="$(PATCHED_BENCH_RUNS)" \
	  GATE_CHECK_DIR=build/eco/gates

eco-ring-handover-sim: $(PATCHED_BENCH_LIST)
	$(MAKE) --no-print-directory ring-handover-sim HANDOVER_LIST=$(PATCHED_BENCH_LIST) HANDOVER_DIR=build/eco/handover

# the new paths of release 1.4 by name, at both corners, on the sign-off run's parasitics; the check
# fails if a path is missing or short
STALL_PATHS_DIR := build/eco/paths
STALL_SPEF_DIR ?= build/signoff/berea_bf_1_4/parasitics

.PHONY: stall-paths
stall-paths:
	mkdir -p $(STALL_PATHS_DIR)
	cp $(FINAL_DEF) $(STALL_PATHS_DIR)/layout.def
	@status=0; \
	for run in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${run%%:*}; spef=$(STALL_SPEF_DIR)/$${run#*:}.spef; \
	  test -f $$spef || { echo "stall paths: no parasitics $$spef"; exit 1; }; \
	  PATH_CORNER=$$corner PATH_DEF=$(STALL_PATHS_DIR)/layout.def PATH_SDC=constraints/func.sdc PATH_SPEF=$$spef \
	    QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_init -exit scripts/stall_paths.tcl \
	    > $(STALL_PATHS_DIR)/$$corner.log 2>&1 || status=1; \
	  sed -n '/^stall paths/,$$p' $(STALL_PATHS_DIR)/$$corner.log | grep -v 'STA-1010'; \
	  if awk '/^path/ { table = 1; next } table && $$(NF-1) ~ /^-?[0-9.]+$$/ && $$NF ~ /^(-?[0-9.]+|none)$$/ { if ($$(NF-1) + 0 < 0 || ($$NF != "none" && $$NF + 0 < 0)) bad = 1; rows++ } \
	      END { exit !(rows == 8 && !bad) }' $(STALL_PATHS_DIR)/$$corner.log; then \
	    echo "pass  stall paths, $$corner corner"; \
	  else \
	    echo "FAIL  stall paths, $$corner corner (log $(STALL_PATHS_DIR)/$$corner.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
