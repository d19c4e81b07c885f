PYTHON ?= /usr/bin/python3
POWER_OPENROAD ?= openroad

# the sign-off run that the record is taken from has no default, because a sign-off folder is empty
# until its run has ended; the netlist is that run's own final netlist
POWER_SIGNOFF ?=
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_ODB ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_OUT ?= build/power/record

# the locked testbench, and the folder that its file names are relative to
POWER_BENCH ?= tb/berea_bf_tb.sv
POWER_BENCH_ROOT ?= $(CURDIR)

POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY ?= $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_MODELS := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# a nominal frame: the lanes are busy 16,384 of its 29,440 cycles
POWER_PERIOD_NS ?= 7.143
POWER_FRAME_CYCLES ?= 29440
POWER_BUSY_CYCLES ?= 16384

POWER_WORK = $(abspath $(POWER_OUT))/work
POWER_PLUSARGS = +test=workload +period_ns=$(POWER_PERIOD_NS)

# gate-level run of the locked testbench in the folder its file names need; exit status and
# BENCH PASS are both required, because a run cut short at a window's end has no verdict
power_simulate = cd $(POWER_BENCH_ROOT) && $(SIM_EXE) $(GATE_SIM_OPTIONS) -f $(POWER_WORK)/files.f \
  $(POWER_PLUSARGS) $(2) > $(POWER_WORK)/$(1).log 2>&1 \
  || { tail -5 $(POWER_WORK)/$(1).log; echo "power: the $(1) run failed"; exit 1; }

window_field = $$(awk '$$1 == "$(1)" { print $$$(2) }' $(POWER_WORK)/windows.txt)

.PHONY: power-record

power-record:
	@test -n "$(POWER_SIGNOFF)" || { echo "usage: make power-record POWER_SIGNOFF=<folder of a whole sign-off run>"; exit 1; }
	@test -d "$(POWER_SIGNOFF)" || { echo "power: no sign-off folder $(POWER_SIGNOFF)"; exit 1; }
	@test -n "$(SIM_EXE)" || { echo "SIM_EXE is not set"; exit 1; }
	@for input in $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/activity/activity.tcl \
	  $(POWER_SIGNOFF)/report.json $(POWER_NETLIST) $(POWER_ODB) $(POWER_SPEF) $(POWER_BENCH) $(POWER_LIBERTY); do \
	  test -s $$input || { echo "power: missing input $$input"; exit 1; }; \
	done
	$(PYTHON) scripts/power_record.py $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
	  --out $(POWER_OUT) > /dev/null
	rm -rf $(POWER_WORK)
	mkdir -p $(POWER_WORK)
	{ echo "+define+FUNCTIONAL"; for model in $(POWER_MODELS); do echo "-v $$model"; done; \
	  echo "$(abspath $(POWER_NETLIST))"; echo "$(abspath $(POWER_BENCH))"; \
	  echo "$(CURDIR)/scripts/power/window_bench.sv"; echo "$(CURDIR)/scripts/power/access_counter.sv"; \
	} > $(POWER_WORK)/files.f
	$(call power_simulate,probe,)
	grep -q "^BENCH PASS" $(POWER_WORK)/probe.log || { echo "power: the probe run did not pass"; exit 1; }
	$(PYTHON) scripts/power/windows.py $(POWER_WORK)/probe.log $(POWER_PERIOD_NS) > $(POWER_WORK)/windows.txt
	cat $(POWER_WORK)/windows.txt
	$(call power_simulate,workload,+count_from_ns=$(call window_field,workload,2) \
	  +count_to_ns=$(call window_field,workload,3))
	grep -q "^BENCH PASS" $(POWER_WORK)/workload.log || { echo "power: the counting run did not pass"; exit 1; }
	for window in busy idle; do \
	  from=$$(awk -v w=$$window '$$1 == w { print $$2 }' $(POWER_WORK)/windows.txt); \
	  to=$$(awk -v w=$$window '$$1 == w { print $$3 }' $(POWER_WORK)/windows.txt); \
	  $(call power_simulate,$$window,+dump=$(POWER_WORK)/$$window.vcd +from_ns=$$from +to_ns=$$to \
	    +count_from_ns=$$from +count_to_ns=$$to); \
	  grep -q "^WINDOW dump to" $(POWER_WORK)/$$window.log || { echo "power: no $$window window"; exit 1; }; \
	  cd $(POWER_WORK) && POWER_LIBERTY="$(POWER_LIBERTY)" POWER_ODB=$(abspath $(POWER_ODB)) \
	    POWER_SPEF=$(abspath $(POWER_SPEF)) POWER_CLK_PERIOD=$(POWER_PERIOD_NS) POWER_RING_CLK_PERIOD=40.0 \
	    POWER_SCOPE=window_bench/bench/dut POWER_VCD=$$window.vcd POWER_TABLE=$$window.tsv \
	    $(POWER_OPENROAD) -no_splash -no_init -threads 4 -exit $(CURDIR)/scripts/power/window_power.tcl \
	    > $$window.power.log 2>&1 || { tail -5 $$window.power.log; exit 1; }; \
	  grep -q "POWER TABLE WRITTEN" $$window.power.log || { echo "power: no $$window table"; exit 1; }; \
	  cd $(CURDIR); \
	done
	$(PYTHON) scripts/power_record.py $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
	  --out $(POWER_OUT) --accesses $(POWER_WORK)/workload.log \
	  --window busy=$(POWER_WORK)/busy.tsv:$(POWER_BUSY_CYCLES):$(POWER_WORK)/busy.log \
	  --window idle=$(POWER_WORK)/idle.tsv:$$(( $(POWER_FRAME_CYCLES) - $(POWER_BUSY_CYCLES) )):$(POWER_WORK)/idle.log
