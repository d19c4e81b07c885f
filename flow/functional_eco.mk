# release 1.1: the saturation flag, made as a functional ECO on the routed release 1.0 database
# and left as 6_1_fill.odb of its own variant, where the flow's report and layout steps take over
FECO_VARIANT = saturation
FECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/berea_bf/$(FECO_VARIANT)
FECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/berea_bf/$(FECO_VARIANT)
FECO_ORFS = $(ORFS) FLOW_VARIANT=$(FECO_VARIANT)

# new registers join a clock leaf only below the kit's fanout limit
export ECO_CLOCK_LEAF_FANOUT = 8

$(FECO_RESULTS)/6_1_fill.odb: $(RELEASE_1_0_DEF) \
    $(call stamp,flow/functional_eco.tcl flow/saturation_edits.tcl flow/padding.tcl flow/fastroute.tcl \
      scripts/eco_nets.py)
	$(PYTHON) scripts/eco_nets.py $(RELEASE_1_0)/berea_bf.v flow/saturation_edits.tcl
	mkdir -p $(FECO_RESULTS)
	rm -f $@
	cp $(ECO_RESULTS)/6_final.sdc $(FECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(FECO_RESULTS)/6_final.sdc
	$(FECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional_eco \
	  ECO_INPUT_ODB=$(ECO_RESULTS)/6_final.odb ECO_EDITS=$(CURDIR)/flow/saturation_edits.tcl
	@grep "^eco" $(FECO_LOGS)/6_0_functional_eco.log

$(FECO_RESULTS)/6_final.def: $(FECO_RESULTS)/6_1_fill.odb
	$(FECO_ORFS) do-6_report

$(FECO_RESULTS)/6_final.gds: $(FECO_RESULTS)/6_final.def
	$(FECO_ORFS) do-gds

# final database, netlist, layout and picture
$(FINAL_DEF) $(FINAL_NETLIST): $(FECO_RESULTS)/6_final.def
	mkdir -p $(FLOW_FINAL)
	cp $(FECO_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FECO_RESULTS)/6_final.v $(FINAL_NETLIST)

$(FINAL_GDS): $(FECO_RESULTS)/6_final.gds
	mkdir -p $(FLOW_FINAL)
	cp $< $@

$(FINAL_IMAGE): $(FINAL_DEF) $(call stamp,flow/image.tcl)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$@ LEF_FILES="$(FLOW_LEFS)" \
	  $(IMAGE_EXE) -no_init -exit flow/image.tcl
