PYTHON ?= /usr/bin/python3
RULES_OPENROAD ?= openroad
RULES_DIR = build/rules

RULES_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
RULES_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RULES_MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
RULES_LEFS = $(RULES_PLATFORM)/lef/sg13g2_tech.lef $(RULES_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(RULES_MEMORIES),$(RULES_SRAM)/lef/$(m).lef)
RULES_LIBERTY = $(RULES_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(RULES_MEMORIES),$(RULES_SRAM)/lib/$(m)_slow_1p08V_125C.lib)

CLOCK_DEF ?= build/flow/final/berea_bf.def
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DEF)).spef)
CLOCK_CORNERS ?= slow fast
# the skew limit of clk at the registers by corner: release 1.3's 0.229 ns at the slow corner, the
# target of release 2.2; the fast corner is reported only
CLOCK_SKEW_LIMIT_slow ?= 0.229
CLOCK_SKEW_LIMIT_fast ?=

# a folder of extracted parasitics with one SPEF a corner, named after it (slow_*.spef and so on),
# such as a sign-off run's parasitics folder, takes the place of the one CLOCK_SPEF
CLOCK_SPEF_DIR ?=
clock_spef = $(if $(CLOCK_SPEF_DIR),$(firstword $(wildcard $(CLOCK_SPEF_DIR)/$(1)_*.spef)),$(CLOCK_SPEF))

.PHONY: rules-report clock-report

# the flow may rewrite its outputs while a check runs, so each check reads its own copy
rules-report:
	@test -n "$(ROUTED_DEF)" || { echo "rules-report needs ROUTED_DEF=<routed DEF>"; exit 1; }
	mkdir -p $(RULES_DIR)/report
	cp $(ROUTED_DEF) $(RULES_DIR)/report/layout.def
	$(PYTHON) scripts/rules/report.py --def $(RULES_DIR)/report/layout.def --source $(ROUTED_DEF) \
	  $(addprefix --lef ,$(RULES_LEFS)) $(addprefix --liberty ,$(RULES_LIBERTY)) \
	  --config flow/config.mk --out $(RULES_DIR)/report/rules_report.txt

# each corner's run reads corner:SPEF, or corner:- for wires estimated from placement
CLOCK_RUNS = $(foreach corner,$(CLOCK_CORNERS),$(corner):$(or $(call clock_spef,$(corner)),-))

clock-report:
	mkdir -p $(RULES_DIR)/clock
	cp $(CLOCK_DEF) $(RULES_DIR)/clock/layout.def
	for run in $(CLOCK_RUNS); do \
	  corner=$${run%%:*}; spef=$${run#*:}; copy=; \
	  rm -f $(RULES_DIR)/clock/$$corner.spef; \
	  if [ "$$spef" != "-" ]; then copy=$(RULES_DIR)/clock/$$corner.spef; cp $$spef $$copy; fi; \
	  limit=; [ "$$corner" = slow ] && limit=$(CLOCK_SKEW_LIMIT_slow); [ "$$corner" = fast ] && limit=$(CLOCK_SKEW_LIMIT_fast); \
	  CLOCK_SKEW_LIMIT=$$limit CLOCK_CORNER=$$corner CLOCK_DEF=$(RULES_DIR)/clock/layout.def CLOCK_SOURCE=$(CLOCK_DEF) CLOCK_SDC=constraints/func.sdc \
	    CLOCK_SPEF=$$copy QT_QPA_PLATFORM=offscreen \
	    $(RULES_OPENROAD) -no_init -exit scripts/clock_report.tcl > $(RULES_DIR)/clock/$$corner.log 2>&1; \
	  status=$$?; sed -n '/^clock report,/,$$p' $(RULES_DIR)/clock/$$corner.log | tee $(RULES_DIR)/clock/clock_$$corner.rpt; \
	  grep -q '^clock report: \(pass\|FAIL\|clk skew\)' $(RULES_DIR)/clock/$$corner.log \
	    || { tail -20 $(RULES_DIR)/clock/$$corner.log; echo "clock report incomplete"; exit 1; }; \
	  [ $$status -eq 0 ] || failed=1; \
	  BRANCH_CORNER=$$corner BRANCH_DEF=$(RULES_DIR)/clock/layout.def BRANCH_SDC=constraints/func.sdc BRANCH_SPEF=$$copy \
	    $(RULES_OPENROAD) -no_init -exit scripts/clock_branches.tcl > $(RULES_DIR)/clock/branches_$$corner.log 2>&1 \
	    || { tail -20 $(RULES_DIR)/clock/branches_$$corner.log; exit 1; }; \
	  grep -q '^end of clock branch report' $(RULES_DIR)/clock/branches_$$corner.log \
	    || { echo "clock branch report incomplete"; exit 1; }; \
	  sed -n '/^clock branch report,/,$$p' $(RULES_DIR)/clock/branches_$$corner.log > $(RULES_DIR)/clock/branches_$$corner.rpt; \
	  grep '^clock \|registers (within' $(RULES_DIR)/clock/branches_$$corner.rpt; \
	done; \
	exit $${failed:-0}
