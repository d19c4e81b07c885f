# setup paths of clk by class and each macro's read with its timed clock lead, on a sign-off run's
# layout, parasitics and constraints at the slow corner, and the hold of each read at the fast corner
ENDPOINT_RUN ?= build/signoff/$(notdir $(basename $(CONFIG)))
ENDPOINT_SLACK_LIMIT ?= 0.4
# the specification's least timed lead of a macro clock over the registers that capture its read
ENDPOINT_MIN_LEAD ?= 0.64
ENDPOINT_DIR := build/paths
# the flow's copy of the constraints' setup uncertainty
ENDPOINT_UNCERTAINTY := $(shell sed -n 's/^export CLOCK_SETUP_UNCERTAINTY = //p' flow/config.mk)

.PHONY: endpoint-classes
endpoint-classes:
	mkdir -p $(ENDPOINT_DIR)
	TIMING_RUN=$(abspath $(ENDPOINT_RUN)) TIMING_SLACK_LIMIT=$(ENDPOINT_SLACK_LIMIT) TIMING_MIN_LEAD=$(ENDPOINT_MIN_LEAD) \
	  CLOCK_SETUP_UNCERTAINTY=$(ENDPOINT_UNCERTAINTY) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_EXE) -no_init -exit scripts/endpoint_classes.tcl > $(ENDPOINT_DIR)/endpoint_classes.log 2>&1; \
	  status=$$?; \
	  sed -n '/^class /,$$p' $(ENDPOINT_DIR)/endpoint_classes.log | grep -v STA-1010 | tee $(ENDPOINT_DIR)/endpoint_classes.rpt; \
	  grep -q '^end of endpoint classes' $(ENDPOINT_DIR)/endpoint_classes.log || { echo "endpoint classes incomplete"; status=1; }; \
	  TIMING_RUN=$(abspath $(ENDPOINT_RUN)) TIMING_CORNER=fast TIMING_SLACK_LIMIT=0 QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_EXE) -no_init -exit scripts/endpoint_classes.tcl > $(ENDPOINT_DIR)/read_hold.log 2>&1 || status=1; \
	  sed -n '/^read data hold,/,$$p' $(ENDPOINT_DIR)/read_hold.log | grep -v STA-1010 | tee $(ENDPOINT_DIR)/read_hold.rpt; \
	  grep -q '^end of read data hold' $(ENDPOINT_DIR)/read_hold.log || { echo "read data hold incomplete"; status=1; }; \
	  if [ $$status -eq 0 ]; then echo "pass  macro leads and reads"; else echo "FAIL  macro leads and reads"; fi; \
	  exit $$status
