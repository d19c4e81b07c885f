SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
# release 1.4, the product, and release 1.3, the layout that its ECO starts from
CONFIG := signoff/berea_bf_1_4.toml
RELEASE_1_3_CONFIG := signoff/berea_bf.toml
JOBS ?= 8

BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")

include tools/tools.mk
include flow/flow.mk
include scripts/rules.mk
include scripts/dft.mk
include scripts/handoff.mk
include scripts/power.mk
include scripts/power/glitch.mk
include scripts/release.mk
include scripts/spares.mk
include scripts/modes.mk

.PHONY: all ci model-check vectors lock-bench early check-sram-inputs signoff own-checks clean

all: place-report

# reference model self-checks, release 1.3 and 1.4
model-check: $(PATCHED_DESIGN)
	$(PYTHON) model/berea_bf_model.py --self-check
	$(PYTHON) $(PATCHED_SOURCES)/model/berea_bf_model.py --self-check

# stimulus and expected beams for the testbench
vectors:
	$(PYTHON) model/make_vectors.py --out tests/cases

# lock, design, bench, coverage and mutants of release 1.4
lock-bench: $(PATCHED_DESIGN)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/bench --only lock,design,bench,coverage,mutants

# constraints and taps on the placed design, which is release 1.3's until the ECO
early: $(PLACED_DEF)
	$(SIGNOFF) run $(RELEASE_1_3_CONFIG) -j $(JOBS) --out build/signoff/early --early $(PLACED_DEF)

check-sram-inputs: $(PATCHED_SYNTH_NETLIST)
	$(PYTHON) scripts/check_sram_inputs.py $(PATCHED_SYNTH_NETLIST)

ci: model-check lock-bench eco-gate-check eco-ring-handover-sim synth eco-synth check-sram-inputs place equiv-placed \
  early check-floorplan final equiv-final equiv-release-1.3 stall-gate-sim equiv-mutant-91 ci-final-checks

# spare cells and the mode changes on the final layout and netlist
.PHONY: ci-final-checks
ci-final-checks: final
	$(MAKE) --no-print-directory spare-check ROUTED_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory mode-sim NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory reset-sim NETLIST=$(FINAL_NETLIST)

# every level to GDS, then the sign-off command and the project's own checks; every step runs,
# and the rule fails at the end if any of them failed
OWN_CHECKS = check-floorplan check-sram-inputs rules-report clock-report scan-sim reset-sim spare-check mode-sim \
  eco-ring-handover-sim eco-gate-check equiv-final equiv-release-1.3 equiv-mutant-91 stall-gate-sim stall-paths

own-checks: final
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check ROUTED_DEF=$(FINAL_DEF) NETLIST=$(FINAL_NETLIST) \
			|| { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# the clock report of the own checks reads the sign-off run's extracted parasitics
SIGNOFF_PARASITICS = build/signoff/$(notdir $(basename $(CONFIG)))/parasitics

signoff: final $(PATCHED_SYNTH_NETLIST)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS) || status=1; \
	exit $$status

# small picture of the routed layout for the README
doc/layout.png: $(FINAL_IMAGE)
	convert $(FINAL_IMAGE) -resize 800x -strip -colors 64 $@

clean:
	rm -rf build/synth build/flow build/signoff build/rules build/dft build/sim build/handoff build/handoff_work \
		build/eco $(EQUIVALENCE_DIR)
