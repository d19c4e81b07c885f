# fill cells and the routed database
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_2_route.odb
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

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb \
    $(call stamp,flow/eco.tcl flow/clock_trunks.tcl flow/padding.tcl flow/fastroute.tcl)
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_INPUT_ODB=$(FLOW_RESULTS)/6_final.odb
	@grep "^eco" $(ECO_LOGS)/6_0_eco.log

# release 1.0 database, netlist and layout, the start of the release 1.1 functional ECO
RELEASE_1_0 = $(FLOW_WORK)/release_1_0
RELEASE_1_0_DEF = $(RELEASE_1_0)/berea_bf.def

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

$(RELEASE_1_0_DEF): $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	mkdir -p $(RELEASE_1_0)
	cp $(ECO_RESULTS)/6_final.def $(RELEASE_1_0_DEF)
	cp $(ECO_RESULTS)/6_final.v $(RELEASE_1_0)/berea_bf.v
	cp $(ECO_RESULTS)/6_final.gds $(RELEASE_1_0)/berea_bf.gds

.PHONY: release-1.0
release-1.0: $(RELEASE_1_0_DEF)

include flow/functional_eco.mk
