# fill cells and the routed database
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_2_route.odb $(call stamp,flow/decap_padding.tcl flow/padding.tcl)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# routed-stage repairs
# the stage reads the routed database of the base variant and leaves its result as 6_1_fill.odb of
# its own variant, where the flow's own report and layout steps take over
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/berea_bf/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/berea_bf/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# the pin access reach of the clock trunk rule report
export CLOCK_TRUNK_ACCESS_REACH = 1.0

# the clock trim on the extracted parasitics (flow/clock_trim_routed.tcl): at most this many cells sized,
# steps from the clock paths of this many of the earliest and of the latest registers and of the worst
# setup paths, the skew aimed 0.019 ns under release 1.3's 0.229 ns and the setup 0.037 ns over release
# 2.1's +0.313 ns for the difference between the flow's extraction and sign-off's (run T20: an aim of
# 0.20 ns gave 0.210 ns of skew and +0.291 ns of setup at sign-off; run T22 at 0.21 ns gave 0.227 ns and
# +0.314 ns), and the lead window of the specification's Macro timing (0.60 to 0.80 ns) less 0.01 ns at
# each end
export ROUTED_CLOCK_TRIM_STEPS = 30
export ROUTED_CLOCK_SKEW_AIM = 0.21
export ROUTED_CLOCK_SETUP_AIM = 0.35
export ROUTED_CLOCK_TRIM_PATHS = 8
export ROUTED_CLOCK_TRIM_LEAST = 0.001
export ROUTED_CLOCK_LEAD_MIN = 0.61
export ROUTED_CLOCK_LEAD_MAX = 0.79
export ROUTED_CLOCK_CAPTURE_LEAD_MIN = 0.78
ROUTED_CLOCK_SETTINGS = ROUTED_CLOCK_TRIM_STEPS ROUTED_CLOCK_SKEW_AIM ROUTED_CLOCK_SETUP_AIM ROUTED_CLOCK_TRIM_PATHS ROUTED_CLOCK_TRIM_LEAST ROUTED_CLOCK_LEAD_MIN \
  ROUTED_CLOCK_LEAD_MAX ROUTED_CLOCK_CAPTURE_LEAD_MIN

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(call setting,ECO_REPAIR_ARGS CLOCK_TRUNK_ACCESS_REACH $(ROUTED_CLOCK_SETTINGS)) \
    $(call stamp,flow/eco.tcl flow/clock_trim_routed.tcl flow/clock_arrival.tcl flow/clock_trunks.tcl flow/padding.tcl flow/decap_padding.tcl flow/fastroute.tcl)
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_INPUT_ODB=$(FLOW_RESULTS)/6_final.odb
	@grep "^eco" $(ECO_LOGS)/6_0_eco.log

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# final database, netlist, layout and picture
$(FINAL_DEF) $(FINAL_NETLIST): $(ECO_RESULTS)/6_final.def
	mkdir -p $(FLOW_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.v $(FINAL_NETLIST)

$(FINAL_GDS): $(ECO_RESULTS)/6_final.gds
	mkdir -p $(FLOW_FINAL)
	cp $< $@

$(FINAL_IMAGE): $(FINAL_DEF) $(call stamp,flow/image.tcl)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$@ LEF_FILES="$(FLOW_LEFS)" \
	  $(IMAGE_EXE) -no_init -exit flow/image.tcl
