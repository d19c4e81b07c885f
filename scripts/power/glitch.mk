# glitch power over one busy window
GLITCH_OUT ?= build/glitch
GLITCH_WINDOW_CYCLES ?= 1024
GLITCH_BUSY_SHARE ?= 0.693
GLITCH_SETTLE_NS ?= 100

GLITCH_WORK = $(abspath $(GLITCH_OUT))
GLITCH_PLUSARGS = +test=workload +period_ns=$(POWER_PERIOD_NS)
GLITCH_SIGNOFF_TABLE = $(POWER_SIGNOFF)/power/instances.tsv

glitch_simulate = cd $(POWER_BENCH_ROOT) && $(SIM_EXE) $(2) -f $(GLITCH_WORK)/files.f $(GLITCH_PLUSARGS) $(3) \
  > $(GLITCH_WORK)/$(1).log 2>&1 || { tail -5 $(GLITCH_WORK)/$(1).log; echo "glitch: the $(1) run failed"; exit 1; }

# the timer's trace reader takes a real variable's code for a time when it starts with '#', so the
# access counters' real window bounds are dropped from the traces first
glitch_power = cd $(GLITCH_WORK) && sed -i -e '/^\$$var real /d' -e '/^r/d' $(1).vcd && POWER_LIBERTY="$(POWER_LIBERTY)" POWER_ODB=$(abspath $(POWER_ODB)) \
  POWER_SPEF=$(abspath $(POWER_SPEF)) POWER_CLK_PERIOD=$(POWER_PERIOD_NS) POWER_RING_CLK_PERIOD=40.0 \
  POWER_SCOPE=window_bench/bench/dut POWER_VCD=$(1).vcd POWER_TABLE=$(1).tsv \
  $(POWER_OPENROAD) -no_splash -no_init -threads 4 -exit $(CURDIR)/scripts/power/window_power.tcl \
  > $(1).power.log 2>&1 || { tail -5 $(1).power.log; exit 1; }; \
  grep -q "POWER TABLE WRITTEN" $(1).power.log || { echo "glitch: no $(1) table"; exit 1; }

.PHONY: glitch-record

glitch-record:
	@test -n "$(POWER_SIGNOFF)" || { echo "usage: make glitch-record POWER_SIGNOFF=<folder of a whole sign-off run>"; exit 1; }
	@test -d "$(POWER_SIGNOFF)" || { echo "glitch: no sign-off folder $(POWER_SIGNOFF)"; exit 1; }
	@test -n "$(SIM_EXE)" || { echo "SIM_EXE is not set"; exit 1; }
	@for input in $(GLITCH_SIGNOFF_TABLE) $(POWER_NETLIST) $(POWER_ODB) $(POWER_SPEF) $(POWER_BENCH) $(POWER_LIBERTY); do \
	  test -s $$input || { echo "glitch: missing input $$input"; exit 1; }; \
	done
	rm -rf $(GLITCH_WORK)
	mkdir -p $(GLITCH_WORK)

# typical delays, with the input ports launched at the mean clock arrival as the constraints assume
	cd $(GLITCH_WORK) && GLITCH_LIBERTY="$(POWER_LIBERTY)" GLITCH_ODB=$(abspath $(POWER_ODB)) \
	  GLITCH_SPEF=$(abspath $(POWER_SPEF)) GLITCH_SDF=layout.sdf \
	  $(POWER_OPENROAD) -no_splash -no_init -threads 4 -exit $(CURDIR)/scripts/power/glitch_sdf.tcl \
	  > sdf.log 2>&1 || { tail -5 sdf.log; exit 1; }
	grep -q "SDF WRITTEN" $(GLITCH_WORK)/sdf.log || { echo "glitch: no delay file"; exit 1; }
	$(PYTHON) scripts/power/glitch_ports.py $(GLITCH_WORK)/layout.sdf $(GLITCH_WORK)/sdf.log \
	  --domain 'clk=snap_*,beam_ready' --domain 'ring_clk=ring_in_*' -o $(GLITCH_WORK)/timed.sdf

	{ echo "+define+FUNCTIONAL"; for model in $(POWER_MODELS); do echo "-v $$model"; done; \
	  echo "$(abspath $(POWER_NETLIST))"; echo "$(abspath $(POWER_BENCH))"; \
	  echo "$(CURDIR)/scripts/power/window_bench.sv"; echo "$(CURDIR)/scripts/power/access_counter.sv"; \
	  echo "$(CURDIR)/scripts/power/glitch_annotate.sv"; \
	} > $(GLITCH_WORK)/files.f

# busy window of the first nominal frame
	$(call glitch_simulate,probe,$(GATE_SIM_OPTIONS),)
	grep -q "^BENCH PASS" $(GLITCH_WORK)/probe.log || { echo "glitch: the probe run did not pass"; exit 1; }
	$(PYTHON) scripts/power/windows.py $(GLITCH_WORK)/probe.log $(POWER_PERIOD_NS) $(GLITCH_WINDOW_CYCLES) \
	  > $(GLITCH_WORK)/windows.txt
	cat $(GLITCH_WORK)/windows.txt

	from=$$(awk '$$1 == "busy" { print $$2 }' $(GLITCH_WORK)/windows.txt); \
	to=$$(awk '$$1 == "busy" { print $$3 }' $(GLITCH_WORK)/windows.txt); \
	window="+from_ns=$$from +to_ns=$$to +count_from_ns=$$from +count_to_ns=$$to"; \
	$(call glitch_simulate,zero,$(GATE_SIM_OPTIONS),+dump=$(GLITCH_WORK)/zero.vcd $$window); \
	$(call glitch_simulate,timed,$(GLITCH_TIMED_OPTIONS),+sdf=$(GLITCH_WORK)/timed.sdf +dump=$(GLITCH_WORK)/timed.vcd $$window)
	for run in zero timed; do \
	  grep -q "^WINDOW dump to" $(GLITCH_WORK)/$$run.log || { echo "glitch: no window in the $$run run"; exit 1; }; \
	done
	grep -q "^GLITCH annotated" $(GLITCH_WORK)/timed.log || { echo "glitch: the timed run took no delays"; exit 1; }

	$(call glitch_power,zero)
	$(call glitch_power,timed)

	$(PYTHON) scripts/power/glitch_compare.py --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
	  --signoff-table $(GLITCH_SIGNOFF_TABLE) --work $(GLITCH_WORK) --busy-share $(GLITCH_BUSY_SHARE) \
	  --settle-ns $(GLITCH_SETTLE_NS) | tee $(GLITCH_WORK)/summary.txt
