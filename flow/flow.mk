FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/berea_bf/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/berea_bf/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/berea_bf/base
FLOW_PLACED = $(FLOW_WORK)/placed
FLOW_FINAL = $(FLOW_WORK)/final
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/berea_bf.v)
FLOW_SDC ?= $(firstword $(wildcard constraints/flow.sdc) constraints/func.sdc)
PYTHON ?= python3
IMAGE_EXE ?= openroad

PLACED_DEF = $(FLOW_PLACED)/placed.def
PLACED_NETLIST = $(FLOW_PLACED)/placed.v
PLACED_IMAGE = $(FLOW_PLACED)/placed.png
FINAL_DEF = $(FLOW_FINAL)/berea_bf.def
FINAL_NETLIST = $(FLOW_FINAL)/berea_bf.v
FINAL_GDS = $(FLOW_FINAL)/berea_bf.gds
FINAL_IMAGE = $(FLOW_FINAL)/berea_bf.png

FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(FLOW_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(FLOW_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
FLOW_LIBERTY = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_BUILD_DIR=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  PROJECT_SDC=$(abspath $(FLOW_SDC))

# a stage runs again when the content of an input changes, not its date: each input has a
# checksum file that is rewritten only when the checksum differs
FLOW_STAMPS = $(FLOW_WORK)/stamps
stamp = $(patsubst %,$(FLOW_STAMPS)%.md5,$(abspath $(1)))

$(FLOW_STAMPS)/%.md5: /$$* FORCE
	@mkdir -p $(@D)
	@md5sum /$* | cmp -s - $@ || md5sum /$* > $@

FORCE:

# settings that a stage reads from the environment and that no stamped file holds, each as a file
# rewritten only when its value changes
setting = $(patsubst %,$(FLOW_WORK)/settings/%.txt,$(1))

$(FLOW_WORK)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$($*)' | cmp -s - $@ || echo '$($*)' > $@

# the stamps name files by absolute path; this one is built under its relative name
$(abspath $(FLOW_NETLIST)): $(FLOW_NETLIST) ;

.PHONY: floorplan place place-report check-floorplan cts grt route final flow-times

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_3_place_gp.odb
place-report: $(PLACED_DEF) $(PLACED_IMAGE) flow-times
cts: $(FLOW_WORK)/cts/summary.rpt
grt: $(FLOW_WORK)/grt/summary.rpt
route: $(FLOW_WORK)/routed/summary.rpt
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(FINAL_IMAGE) flow-times

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(FLOW_NETLIST) --config flow/config.mk --pending signoff/pending \
	  $(addprefix --lef ,$(FLOW_LEFS)) --liberty $(FLOW_LIBERTY)

# synthesis netlist
$(FLOW_RESULTS)/1_synth.odb: $(call stamp,$(FLOW_NETLIST) $(FLOW_SDC) constraints/func.sdc flow/config.mk flow/parasitics.tcl)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan
FLOORPLAN_SCRIPT = $(FLOW_WORK)/floorplan/floorplan.tcl

$(FLOORPLAN_SCRIPT): $(call stamp,flow/floorplan.py $(FLOW_NETLIST) flow/config.mk)
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --config flow/config.mk \
	  $(addprefix --lef ,$(FLOW_LEFS)) --liberty $(FLOW_LIBERTY) --out $(FLOW_WORK)/floorplan

$(call stamp,$(FLOORPLAN_SCRIPT)): $(FLOORPLAN_SCRIPT)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb \
    $(call stamp,$(FLOORPLAN_SCRIPT) flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl)
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
    $(call stamp,flow/keepout.tcl flow/scan_swap.tcl)
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb \
    $(call stamp,flow/power_grid.tcl flow/grid_connections.tcl flow/reserved_tracks.tcl)
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb \
    $(call stamp,flow/before_global_place.tcl flow/padding.tcl flow/regions.tcl \
      flow/after_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(call stamp,flow/padding.tcl)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PLACED_DEF): $(FLOW_RESULTS)/3_5_place_dp.odb $(call stamp,flow/reports.tcl flow/fastroute.tcl)
	mkdir -p $(FLOW_PLACED)
	REPORT_DIR=$(FLOW_PLACED) REPORT_STAGE=placed $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reports.tcl \
	  RUN_LOG_NAME_STEM=3_6_reports

$(PLACED_IMAGE): $(PLACED_DEF) $(call stamp,flow/image.tcl)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$@ LEF_FILES="$(FLOW_LEFS)" \
	  $(IMAGE_EXE) -no_init -exit flow/image.tcl

# clock tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_5_place_dp.odb $(call setting,CTS_ARGS) \
    $(call stamp,flow/clock_distribution.tcl flow/clock_tree.tcl flow/clock_arrival.tcl flow/clock_trunks.tcl flow/padding.tcl)
	$(ORFS) do-4_1_cts do-4_cts

$(FLOW_WORK)/cts/summary.rpt: $(FLOW_RESULTS)/4_cts.odb $(call stamp,flow/reports.tcl flow/clock_report.tcl flow/clock_regions.tcl flow/clock_arrival.tcl)
	mkdir -p $(@D)
	REPORT_DIR=$(@D) REPORT_STAGE=cts $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reports.tcl RUN_LOG_NAME_STEM=4_2_reports

# routing
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb \
    $(call stamp,flow/before_global_route.tcl flow/padding.tcl flow/fastroute.tcl flow/clock_trunks.tcl \
      $(CLOCK_TRUNK_ROUTING_TCL))
	$(ORFS) do-5_1_grt

$(FLOW_WORK)/grt/summary.rpt: $(FLOW_RESULTS)/5_1_grt.odb $(call stamp,flow/reports.tcl flow/clock_report.tcl flow/clock_regions.tcl flow/clock_arrival.tcl)
	mkdir -p $(@D)
	REPORT_DIR=$(@D) REPORT_STAGE=grt $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reports.tcl RUN_LOG_NAME_STEM=5_1_reports

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(call stamp,flow/route_repair.tcl flow/padding.tcl flow/fastroute.tcl)
	$(ORFS) do-5_2_route

$(FLOW_WORK)/routed/summary.rpt: $(FLOW_RESULTS)/5_2_route.odb $(call stamp,flow/reports.tcl flow/clock_report.tcl flow/clock_regions.tcl flow/clock_arrival.tcl)
	mkdir -p $(@D)
	REPORT_DIR=$(@D) REPORT_STAGE=routed $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reports.tcl RUN_LOG_NAME_STEM=5_2_reports

flow-times:
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_LOGS)
	@test ! -d $(ECO_LOGS) || $(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(ECO_LOGS)

include flow/eco.mk

# typical-corner power of a stage's database with the activity of a sign-off run's workload, to
# judge a layout idea before routing: make power-estimate POWER_STAGE=4_cts
POWER_STAGE ?= 4_cts
POWER_ACTIVITY ?= build/signoff/berea_bf/activity/activity.tcl
POWER_ESTIMATE_DIR = $(FLOW_WORK)/power/$(POWER_STAGE)
FLOW_TYPICAL_LIBERTY = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MEMORY_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
MEMORY_MASTERS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

.PHONY: power-estimate

# the stage's SDC names the slow library for its port drivers, which the typical session lacks
power-estimate: $(FLOW_RESULTS)/$(POWER_STAGE).odb $(POWER_ACTIVITY)
	mkdir -p $(POWER_ESTIMATE_DIR)
	grep -v set_driving_cell $(FLOW_RESULTS)/$(POWER_STAGE).sdc > $(POWER_ESTIMATE_DIR)/stage.sdc
	POWER_LIBERTY="$(FLOW_TYPICAL_LIBERTY)" POWER_ODB=$(FLOW_RESULTS)/$(POWER_STAGE).odb \
	  POWER_SDC=$(POWER_ESTIMATE_DIR)/stage.sdc POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_PROPAGATED='clk*buf*' \
	  POWER_REPORT_DIR=$(POWER_ESTIMATE_DIR) LAYER_PARASITICS_FILE=$(CURDIR)/flow/parasitics.tcl \
	  PLATFORM_DIR=$(FLOW_PLATFORM) $(PNR_EXE) -no_init -threads 4 -exit flow/power_estimate.tcl \
	  | tee $(POWER_ESTIMATE_DIR)/power.log | grep -E "^(activity|Sequential|Combinational|Clock|Macro|Total)"

# placed cell area by channel of the floorplan, for the specification's area table
.PHONY: channel-areas
channel-areas: $(PLACED_DEF)
	$(PYTHON) scripts/channel_areas.py --def $(or $(AREA_DEF),$(PLACED_DEF)) --config flow/config.mk \
	  $(addprefix --lef ,$(FLOW_LEFS))
