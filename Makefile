SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/berea_bf.toml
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
include scripts/stall_paths.mk
include scripts/endpoint_classes.mk
include scripts/resets.mk

.PHONY: all ci model-check vectors lock-bench early check-sram-inputs check-reset-paths signoff own-checks clean

all: place-report

# reference model self-check
model-check:
	$(PYTHON) model/berea_bf_model.py --self-check

# stimulus and expected beams for the testbench
vectors:
	$(PYTHON) model/make_vectors.py --out tests/cases

# lock, design, bench, coverage and mutants
lock-bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/bench --only lock,design,bench,coverage,mutants

# constraints and taps on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/early --early $(PLACED_DEF)

check-sram-inputs: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_sram_inputs.py $(SYNTH_NETLIST)

# registers that an asynchronous reset branch clears, and what takes them
check-reset-paths: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_reset_paths.py $(SYNTH_NETLIST)

ci: model-check lock-bench gate-check ring-handover-sim event-reset-sim synth check-sram-inputs check-reset-paths \
  place equiv-placed \
  early check-floorplan final equiv-final stall-gate-sim equiv-mutant-91 ci-final-checks

# spare cells and the mode changes on the final layout and netlist
.PHONY: ci-final-checks
ci-final-checks: final
	$(MAKE) --no-print-directory spare-check ROUTED_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory mode-sim NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory reset-sim NETLIST=$(FINAL_NETLIST)

# every level to GDS, then the sign-off command and the project's own checks; every step runs,
# and the rule fails at the end if any of them failed
OWN_CHECKS = check-floorplan check-sram-inputs check-reset-paths rules-report clock-report scan-sim reset-sim \
  spare-check mode-sim ring-handover-sim event-reset-sim gate-check equiv-final equiv-mutant-91 stall-gate-sim \
  stall-paths endpoint-classes

own-checks: final
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check ROUTED_DEF=$(FINAL_DEF) NETLIST=$(FINAL_NETLIST) \
			|| { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# the clock report of the own checks reads the sign-off run's extracted parasitics
SIGNOFF_PARASITICS = build/signoff/$(notdir $(basename $(CONFIG)))/parasitics

signoff: final $(SYNTH_NETLIST)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS) || status=1; \
	exit $$status

# small picture of the routed layout for the README
doc/layout.png: $(FINAL_IMAGE)
	convert $(FINAL_IMAGE) -resize 800x -strip -colors 64 $@

clean:
	rm -rf build/synth build/flow build/signoff build/rules build/dft build/sim build/handoff build/handoff_work \
		build/paths $(EQUIVALENCE_DIR)
