STA_EXE ?= sta
HANDOFF_OPENROAD ?= openroad

# routed layout, its copies and the parasitics of the sign-off run on it
HANDOFF_FLOW ?= build/flow
# the variant whose database the flow copies into its final folder
HANDOFF_VARIANT ?= $(or $(ECO_VARIANT),base)
HANDOFF_RESULTS ?= $(HANDOFF_FLOW)/results/ihp-sg13g2/berea_bf/$(HANDOFF_VARIANT)
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(HANDOFF_FLOW)/final/berea_bf.def
HANDOFF_GDS ?= $(HANDOFF_FLOW)/final/berea_bf.gds
HANDOFF_SPEF_DIR ?= build/signoff/$(notdir $(basename $(CONFIG)))/parasitics
HANDOFF_LIMITS ?= signoff/berea_bf.limits.toml
HANDOFF_SETTINGS ?= flow/config.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_TOP = berea_bf

# the kit's sign-off corners, with timing models at the slow and fast ones
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODEL_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES ?= func shift
HANDOFF_SDC_TOLERANCE ?= 0.002
HANDOFF_MODEL_TOLERANCE ?= 0.005

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_KIT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
HANDOFF_LAYOUT_LEFS ?= $(FLOW_LEFS)

# each SRAM has one view a role at a temperature of its own, and a missing view keeps the role in
# its name so that the timer stops on it
handoff_role = $(word 1,$(subst _, ,$(1)))
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(HANDOFF_MACROS),\
  $(or $(wildcard $(HANDOFF_SRAM)/$(macro)_$(call handoff_role,$(1))_*.lib),$(HANDOFF_SRAM)/$(macro)_$(call handoff_role,$(1)).lib))
handoff_spef = $(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_$(1).spef
handoff_sdc = $(HANDOFF_DIR)/sdc/$(HANDOFF_TOP)_$(1)_$(2).sdc
handoff_liberty = $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1).lib

HANDOFF_NETLIST = $(HANDOFF_DIR)/$(HANDOFF_TOP).v
HANDOFF_PG_NETLIST = $(HANDOFF_DIR)/$(HANDOFF_TOP).pg.v
HANDOFF_LEF = $(HANDOFF_DIR)/$(HANDOFF_TOP).lef
HANDOFF_FACTS = $(HANDOFF_WORK)/layout.facts
HANDOFF_RAW_LEF = $(HANDOFF_WORK)/abstract.lef
HANDOFF_OPENINGS = $(HANDOFF_WORK)/openings.txt
HANDOFF_RULES = $(HANDOFF_DIR)/rules_report.txt

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(HANDOFF_DIR)/$(HANDOFF_TOP).def $(HANDOFF_LEF) \
  $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_DIR)/$(HANDOFF_TOP)_pins.csv $(HANDOFF_RULES) \
  $(HANDOFF_DIR)/$(notdir $(HANDOFF_LIMITS)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner)))) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call handoff_liberty,$(corner)))

.PHONY: handoff handoff-inputs handoff-check

handoff: handoff-inputs $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && for view in $$(find . -path ./checks -prune -o -type f ! -name manifest.txt -print | sort); do \
	  printf '%s\t%s\t%s\n' $$(stat -c %s $$view) $$(sha256sum < $$view | cut -c1-64) $$view; done > manifest.txt
	$(handoff_check_recipe)

# inputs are made by the flow and the sign-off run, never here
handoff-inputs:
	@missing=0; \
	for input in $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_LIMITS); do \
	  test -s $$input || { echo "handoff: $$input is missing; build the layout first"; missing=1; }; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_SPEF_DIR)/$$corner.spef || { echo "handoff: $(HANDOFF_SPEF_DIR)/$$corner.spef is missing;" \
	    "the parasitics come from a whole sign-off run on this layout"; missing=1; }; \
	done; \
	exit $$missing

# copies
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_TOP).def: $(HANDOFF_DEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(notdir $(HANDOFF_LIMITS)): $(HANDOFF_LIMITS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	mkdir -p $(@D)
	cp $< $@

# netlists, the router's abstract and the layout facts, from the routed database
$(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_FACTS) $(HANDOFF_RAW_LEF) &: $(HANDOFF_ODB) $(HANDOFF_DEF) \
    scripts/handoff/views.tcl scripts/handoff/same_layout.py
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_FACTS=$(HANDOFF_FACTS) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_PG_NETLIST=$(HANDOFF_PG_NETLIST) HANDOFF_RAW_LEF=$(HANDOFF_RAW_LEF) \
	  $(PNR_EXE) -exit -no_init -threads 4 scripts/handoff/views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	$(PYTHON) scripts/handoff/same_layout.py --facts $(HANDOFF_FACTS) --def $(HANDOFF_DEF)

# the three layout rules, on the DEF that is handed off
$(HANDOFF_RULES): $(HANDOFF_DEF) $(wildcard scripts/rules/*.py) $(HANDOFF_SETTINGS)
	mkdir -p $(@D) $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/rules/report/rules_report.txt
	$(MAKE) --no-print-directory rules-report ROUTED_DEF=$(HANDOFF_DEF) RULES_DIR=$(HANDOFF_WORK)/rules \
	  > $(HANDOFF_WORK)/rules.log 2>&1 || true
	test -s $(HANDOFF_WORK)/rules/report/rules_report.txt || { tail -20 $(HANDOFF_WORK)/rules.log; exit 1; }
	! grep -q "did not run" $(HANDOFF_WORK)/rules/report/rules_report.txt \
	  || { grep -A3 "cannot check" $(HANDOFF_WORK)/rules/report/rules_report.txt; exit 1; }
	cp $(HANDOFF_WORK)/rules/report/rules_report.txt $@
	sed -n '3,5p' $@

# abstract with the keep-out and the reserved Metal5 tracks open
$(HANDOFF_LEF) $(HANDOFF_OPENINGS) &: $(HANDOFF_FACTS) $(HANDOFF_RAW_LEF) $(HANDOFF_RULES) $(HANDOFF_SETTINGS) \
    scripts/handoff/abstract.py
	$(PYTHON) scripts/handoff/abstract.py --facts $(HANDOFF_FACTS) --lef $(HANDOFF_RAW_LEF) \
	  --config $(HANDOFF_SETTINGS) --rules $(HANDOFF_RULES) --def $(HANDOFF_DEF) --macro $(HANDOFF_TOP) \
	  --out $(HANDOFF_LEF) --openings $(HANDOFF_OPENINGS)

$(HANDOFF_DIR)/$(HANDOFF_TOP)_pins.csv: $(HANDOFF_FACTS) scripts/handoff/pins.py
	$(PYTHON) scripts/handoff/pins.py --facts $(HANDOFF_FACTS) --out $@

# constraints of each mode and corner with the port delays as numbers. The original constraints
# are read once more to measure the clock at their reference pins and to time the ports. The
# router, and the timer on the netlist, picked other reference pins than sign-off at the fast
# corner (44 ps of hold at an input), so this step runs in the open tool on the DEF, as sign-off does.
HANDOFF_SESSION = scripts/handoff/session.tcl scripts/handoff/annotation.tcl scripts/handoff/port_slacks.tcl

define handoff_constraints
$(HANDOFF_WORK)/sdc/$(1)_$(2).raw.sdc $(HANDOFF_WORK)/sdc/$(1)_$(2).arrivals $(HANDOFF_WORK)/sdc/$(1)_$(2).slacks &: \
    $(HANDOFF_DIR)/$(HANDOFF_TOP).def $(call handoff_spef,$(2)) constraints/$(1).sdc scripts/handoff/sdc.tcl \
    $(HANDOFF_SESSION)
	mkdir -p $(HANDOFF_WORK)/sdc
	HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_LEFS="$(HANDOFF_LAYOUT_LEFS)" \
	  HANDOFF_DEF=$(HANDOFF_DIR)/$(HANDOFF_TOP).def HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_SPEF=$(call handoff_spef,$(2)) HANDOFF_ANNOTATION=$(HANDOFF_WORK)/sdc/$(1)_$(2).annotation \
	  HANDOFF_ROOT=$(CURDIR) HANDOFF_SDC=constraints/$(1).sdc HANDOFF_RAW_SDC=$(HANDOFF_WORK)/sdc/$(1)_$(2).raw.sdc \
	  HANDOFF_ARRIVALS=$(HANDOFF_WORK)/sdc/$(1)_$(2).arrivals HANDOFF_SLACKS=$(HANDOFF_WORK)/sdc/$(1)_$(2).slacks \
	  $(HANDOFF_OPENROAD) -no_splash -no_init -threads 4 -exit scripts/handoff/sdc.tcl \
	  > $(HANDOFF_WORK)/sdc/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(2).log; exit 1; }

$(call handoff_sdc,$(1),$(2)): $(HANDOFF_WORK)/sdc/$(1)_$(2).raw.sdc $(HANDOFF_WORK)/sdc/$(1)_$(2).arrivals \
    scripts/handoff/standalone_sdc.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/handoff/standalone_sdc.py --sdc $(HANDOFF_WORK)/sdc/$(1)_$(2).raw.sdc \
	  --arrivals $(HANDOFF_WORK)/sdc/$(1)_$(2).arrivals --out $$@ \
	  --title "$(HANDOFF_TOP), mode $(1), corner $(2): port delays from the clock ports, for this layout only"
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(mode),$(corner)))))

# one timing model a corner, each in a session with that corner alone, under constraints without the
# driving cells, which would be counted into every arc of the model. The router's timer leaves arcs from
# inputs held by tie cells or case analysis out of the early slews, and sign-off's timer does not, so
# sign-off's timer measures those slews on the netlist and the model's session assigns them. The arcs of
# ports under a bound that ignores clock latency are raised by the latency that the timer took off them.
define handoff_model
$(call handoff_liberty,$(1)) $(HANDOFF_WORK)/model/$(1).sdc $(HANDOFF_WORK)/model/$(1).held.sdc &: $(HANDOFF_ODB) \
    $(HANDOFF_NETLIST) $(call handoff_spef,$(1)) $(call handoff_sdc,func,$(1)) scripts/handoff/model.tcl \
    scripts/handoff/held_slews.tcl $(HANDOFF_SESSION) scripts/handoff/latency_arcs.py
	mkdir -p $(HANDOFF_WORK)/model
	grep -v '^set_driving_cell' $(call handoff_sdc,func,$(1)) > $(HANDOFF_WORK)/model/$(1).sdc
	HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_SPEF=$(call handoff_spef,$(1)) HANDOFF_ANNOTATION=$(HANDOFF_WORK)/model/$(1).held.annotation \
	  HANDOFF_CHECK_SDC=$(HANDOFF_WORK)/model/$(1).sdc HANDOFF_HELD_SLEWS=$(HANDOFF_WORK)/model/$(1).held.sdc \
	  $(STA_EXE) -no_splash -exit scripts/handoff/held_slews.tcl > $(HANDOFF_WORK)/model/$(1).held.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model/$(1).held.log; exit 1; }
	grep -h "^held slews:" $(HANDOFF_WORK)/model/$(1).held.log
	HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_SPEF=$(call handoff_spef,$(1)) HANDOFF_ANNOTATION=$(HANDOFF_WORK)/model/$(1).annotation \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model/$(1).sdc HANDOFF_HELD_SLEWS=$(HANDOFF_WORK)/model/$(1).held.sdc \
	  HANDOFF_LIBRARY=$(HANDOFF_TOP)_$(1) HANDOFF_RAW_LIBERTY=$(HANDOFF_WORK)/model/$(1).lib \
	  HANDOFF_LATENCIES=$(HANDOFF_WORK)/model/$(1).latencies \
	  $(PNR_EXE) -exit -no_init -threads 4 scripts/handoff/model.tcl > $(HANDOFF_WORK)/model/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model/$(1).log; exit 1; }
	$(PYTHON) scripts/handoff/latency_arcs.py --model $(HANDOFF_WORK)/model/$(1).lib \
	  --latencies $(HANDOFF_WORK)/model/$(1).latencies --out $(call handoff_liberty,$(1))
endef
$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call handoff_model,$(corner))))

# read-back checks, each on the views as they stand in the hand-off folder
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks

define handoff_lef_check
HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_LEF=$(HANDOFF_LEF) \
  HANDOFF_LIBERTY="$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call handoff_liberty,$(corner)))" \
  HANDOFF_CHIP=$(HANDOFF_WORK)/check/chip.v HANDOFF_OPENINGS=$(HANDOFF_OPENINGS) \
  HANDOFF_REPORT=$(HANDOFF_CHECKS)/lef_readback.rpt \
  $(PNR_EXE) -exit -no_init -threads 4 scripts/handoff/check_lef.tcl > $(HANDOFF_WORK)/check/lef.log 2>&1; \
  check=$$?; grep "^check_lef:" $(HANDOFF_WORK)/check/lef.log | grep -v "^check_lef: obstructions\|^check_lef: pins on"; \
  [ $$check -eq 0 ]
endef

define handoff_gds_check
$(PYTHON) scripts/handoff/check_gds.py --gds $(HANDOFF_DIR)/$(HANDOFF_TOP).gds --lef $(HANDOFF_LEF) \
  --map $(HANDOFF_PLATFORM)/sg13g2.map --tech-lef $(firstword $(HANDOFF_KIT_LEFS)) --top $(HANDOFF_TOP) $(addprefix --macro ,$(HANDOFF_MACROS)) \
  --chip-layer TopVia2 --chip-layer TopMetal2 --out $(HANDOFF_CHECKS)/gds_readback.rpt
endef

define handoff_copy_check
cmp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(HANDOFF_TOP).gds && cmp $(HANDOFF_DEF) $(HANDOFF_DIR)/$(HANDOFF_TOP).def \
  && cmp $(HANDOFF_LIMITS) $(HANDOFF_DIR)/$(notdir $(HANDOFF_LIMITS)) \
  $(foreach corner,$(HANDOFF_CORNERS),&& cmp $(HANDOFF_SPEF_DIR)/$(corner).spef $(call handoff_spef,$(corner))) \
  && $(PYTHON) scripts/handoff/same_layout.py --facts $(HANDOFF_FACTS) --def $(HANDOFF_DIR)/$(HANDOFF_TOP).def
endef

define handoff_netlist_check
$(PYTHON) scripts/handoff/check_netlist.py --netlist $(HANDOFF_NETLIST) --pg-netlist $(HANDOFF_PG_NETLIST) \
  --top $(HANDOFF_TOP) --supply VDD --supply VSS
endef

# netlist, parasitics and hand-off constraints, against the slacks of the original constraints
define handoff_timing_check
HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_TOP=$(HANDOFF_TOP) \
  HANDOFF_SPEF=$(call handoff_spef,$(2)) HANDOFF_ANNOTATION=$(HANDOFF_WORK)/check/$(1)_$(2).annotation \
  HANDOFF_CHECK_SDC=$(call handoff_sdc,$(1),$(2)) HANDOFF_SLACKS=$(HANDOFF_WORK)/check/$(1)_$(2).slacks \
  HANDOFF_REPORT=$(HANDOFF_CHECKS)/timing_$(1)_$(2).rpt \
  $(STA_EXE) -no_splash -exit scripts/handoff/check_timing.tcl > $(HANDOFF_WORK)/check/$(1)_$(2).log 2>&1 \
  && grep -h "^parasitics:\|^timing:" $(HANDOFF_WORK)/check/$(1)_$(2).log \
  && $(PYTHON) scripts/handoff/compare_slacks.py --first $(HANDOFF_WORK)/sdc/$(1)_$(2).slacks \
    --second $(HANDOFF_WORK)/check/$(1)_$(2).slacks --names "original constraints" "hand-off constraints" \
    --tolerance $(HANDOFF_SDC_TOLERANCE) --label "constraints $(1) $(2)"
endef

# the timing model in a top of its own, against the routed design under the model's constraints
define handoff_model_check
HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_TOP=$(HANDOFF_TOP) \
  HANDOFF_SPEF=$(call handoff_spef,$(1)) HANDOFF_ANNOTATION=$(HANDOFF_WORK)/check/model_$(1).annotation \
  HANDOFF_CHECK_SDC=$(HANDOFF_WORK)/model/$(1).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/check/routed_$(1).slacks \
  HANDOFF_REPORT=$(HANDOFF_WORK)/check/routed_$(1).rpt \
  $(STA_EXE) -no_splash -exit scripts/handoff/check_timing.tcl > $(HANDOFF_WORK)/check/routed_$(1).log 2>&1 \
  && $(PYTHON) scripts/handoff/wrapper.py --netlist $(HANDOFF_NETLIST) --block $(HANDOFF_TOP) \
    --top $(HANDOFF_TOP)_model --out $(HANDOFF_WORK)/check/wrapper.v \
  && HANDOFF_LIBERTY=$(call handoff_liberty,$(1)) HANDOFF_WRAPPER=$(HANDOFF_WORK)/check/wrapper.v \
    HANDOFF_WRAPPER_TOP=$(HANDOFF_TOP)_model HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model/$(1).sdc \
    HANDOFF_WRAPPER_SDC=$(HANDOFF_WORK)/check/wrapper_$(1).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/check/model_$(1).slacks \
    $(STA_EXE) -no_splash -exit scripts/handoff/model_check.tcl > $(HANDOFF_WORK)/check/model_$(1).log 2>&1 \
  && $(PYTHON) scripts/handoff/compare_slacks.py --first $(HANDOFF_WORK)/check/routed_$(1).slacks \
    --second $(HANDOFF_WORK)/check/model_$(1).slacks --names "routed design" "timing model" \
    --tolerance $(HANDOFF_MODEL_TOLERANCE) --label "timing model $(1)"
endef

HANDOFF_CHECK_LIST = lef gds copy netlist \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing:$(mode):$(corner))) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),model:$(corner))

handoff_run_check = $(call handoff_$(word 1,$(subst :, ,$(1)))_check,$(word 2,$(subst :, ,$(1))),$(word 3,$(subst :, ,$(1))))

# every check runs, and the rule fails at the end if any of them failed
define handoff_check_recipe
@mkdir -p $(HANDOFF_CHECKS) $(HANDOFF_WORK)/check
@(status=0; \
$(foreach check,$(HANDOFF_CHECK_LIST),echo "== $(check)"; \
  { $(call handoff_run_check,$(check)); } || { echo "handoff check failed: $(check)"; status=1; };) \
echo "== $$([ $$status -eq 0 ] && echo "every check passed" || echo "some checks failed")"; \
exit $$status) 2>&1 | tee $(HANDOFF_CHECKS)/summary.txt; exit $${PIPESTATUS[0]}
endef

handoff-check:
	$(handoff_check_recipe)
