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

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(call setting,ECO_REPAIR_ARGS CLOCK_TRUNK_ACCESS_REACH) \
    $(call stamp,flow/eco.tcl flow/clock_trunks.tcl flow/padding.tcl flow/decap_padding.tcl flow/fastroute.tcl)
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
