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

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb \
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

# release 1.3 database, netlist and layout, the start of the release 1.4 metal-only ECO. It must be
# the released one, so a DEF that differs from release 1.3's stops the build here.
RELEASE_1_3 = $(FLOW_WORK)/release_1_3
RELEASE_1_3_DEF = $(RELEASE_1_3)/berea_bf.def

$(RELEASE_1_3_DEF): $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	@digest=$$(md5sum < $(ECO_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$digest" != "$(RELEASE_DEF_MD5_1.3)" ]; then \
		echo "release 1.3 rebuilt with DEF md5 $$digest, not $(RELEASE_DEF_MD5_1.3): the ECO does not start"; exit 1; \
	fi; \
	echo "release 1.3 rebuilt with DEF md5 $$digest, equal to the release run's"
	mkdir -p $(RELEASE_1_3)
	cp $(ECO_RESULTS)/6_final.v $(RELEASE_1_3)/berea_bf.v
	cp $(ECO_RESULTS)/6_final.gds $(RELEASE_1_3)/berea_bf.gds
	cp $(ECO_RESULTS)/6_final.def $(RELEASE_1_3_DEF)

.PHONY: release-1.3
release-1.3: $(RELEASE_1_3_DEF)

include flow/spare_eco.mk
