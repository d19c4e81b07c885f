# release 1.4: the stall flag, made from spare cells with metal only on the routed release 1.3
# database, and left as 6_1_fill.odb of its own variant, where the flow's report and layout steps
# take over
SPARE_ECO_VARIANT = stall
SPARE_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/berea_bf/$(SPARE_ECO_VARIANT)
SPARE_ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/berea_bf/$(SPARE_ECO_VARIANT)
SPARE_ECO_ORFS = $(ORFS) FLOW_VARIANT=$(SPARE_ECO_VARIANT)

# wires within this reach of a touched net's cells are held while the touched nets are routed
export ECO_HOLD_REACH = 20

# new nets and nets that lose their wires keep to Metal2 and Metal3
export ECO_ROUTING_LAYERS = Metal2-Metal3

$(SPARE_ECO_RESULTS)/6_1_fill.odb: $(RELEASE_1_3_DEF) \
    $(call stamp,flow/spare_eco.tcl flow/stall_edits.tcl flow/fastroute.tcl scripts/eco_nets.py)
	$(PYTHON) scripts/eco_nets.py $(RELEASE_1_3)/berea_bf.v flow/stall_edits.tcl
	mkdir -p $(SPARE_ECO_RESULTS)
	rm -f $@
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_ECO_RESULTS)/6_final.sdc
	$(SPARE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_spare_eco \
	  ECO_INPUT_ODB=$(ECO_RESULTS)/6_final.odb ECO_EDITS=$(CURDIR)/flow/stall_edits.tcl
	@grep "^eco" $(SPARE_ECO_LOGS)/6_0_spare_eco.log

$(SPARE_ECO_RESULTS)/6_final.def: $(SPARE_ECO_RESULTS)/6_1_fill.odb
	$(SPARE_ECO_ORFS) do-6_report

$(SPARE_ECO_RESULTS)/6_final.gds: $(SPARE_ECO_RESULTS)/6_final.def
	$(SPARE_ECO_ORFS) do-gds

# final database, netlist, layout and picture
$(FINAL_DEF) $(FINAL_NETLIST): $(SPARE_ECO_RESULTS)/6_final.def
	mkdir -p $(FLOW_FINAL)
	cp $(SPARE_ECO_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(SPARE_ECO_RESULTS)/6_final.v $(FINAL_NETLIST)

$(FINAL_GDS): $(SPARE_ECO_RESULTS)/6_final.gds
	mkdir -p $(FLOW_FINAL)
	cp $< $@

$(FINAL_IMAGE): $(FINAL_DEF) $(call stamp,flow/image.tcl)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$@ LEF_FILES="$(FLOW_LEFS)" \
	  $(IMAGE_EXE) -no_init -exit flow/image.tcl
