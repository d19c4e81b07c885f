MODE_DIR := build/modes

# kit models for the gate-level runs
MODE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODE_MODELS := $(MODE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(MODE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(MODE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(MODE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(MODE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

MODE_GATE_BENCH := tests/modes/gate_pulse_monitor.sv tests/modes/mode_bench.sv tests/modes/mode_change_tb.sv
MODE_RTL_BENCH := tests/modes/gate_pulse_monitor.sv tests/modes/mode_bench.sv tests/modes/ring_handover_tb.sv

# scan_en and test_mode changes (G1) and resets with test_mode high (G3) on a netlist; each seed sets
# the phase of ring_clk, and on a netlist the random start of the registers too
MODE_TESTS ?= scan test_mode
MODE_SEEDS ?= 1 2 3

# each netlist runs in a folder named after its own folder and file
MODE_RUN_DIR = $(MODE_DIR)/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))
HANDOVER_DIR ?= $(MODE_DIR)/handover
HANDOVER_LIST ?= tb/bench.f

MODE_REPORT = /^(scan|test_mode|gates watched|beams matched|CHECK FAILED|GATE PULSE|MODES PASS)|MODES FAIL/

.PHONY: mode-sim ring-handover-sim

mode-sim:
	@test -n "$(NETLIST)" || { echo "usage: make mode-sim NETLIST=final-netlist.v"; exit 1; }
	@test -n "$(SIM_EXE)" || { echo "SIM_EXE is not set"; exit 1; }
	rm -rf $(MODE_RUN_DIR)
	mkdir -p $(MODE_RUN_DIR)
	cp $(NETLIST) $(MODE_RUN_DIR)/netlist.v
	@{ echo "+define+FUNCTIONAL"; for model in $(MODE_MODELS); do echo "-v $$model"; done; \
	  echo "$(MODE_RUN_DIR)/netlist.v"; for file in $(MODE_GATE_BENCH); do echo "$$file"; done; } > $(MODE_RUN_DIR)/files.f
	@cells=$$(grep -c '^ *sg13g2_slgcp_1 ' $(MODE_RUN_DIR)/netlist.v); \
	echo "latch clock gates in $(NETLIST): $$cells"; \
	failed=0; \
	for test in $(MODE_TESTS); do \
	  for seed in $(MODE_SEEDS); do \
	    log=$(MODE_RUN_DIR)/$${test}_$$seed.log; \
	    start=$$(date +%s.%N); status=0; \
	    $(SIM_EXE) $(call MODE_GATE_SIM_OPTIONS,$$seed) -f $(MODE_RUN_DIR)/files.f +test=$$test +seed=$$seed +gate_cells=$$cells \
	      > $$log 2>&1 || status=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    awk '$(MODE_REPORT)' $$log | sed 's/^/  /'; \
	    if [ $$status -eq 0 ] && grep -q "^MODES PASS: $$test" $$log && ! grep -q "MODES FAIL" $$log; then \
	      echo "pass  $$test, seed $$seed ($$seconds s)"; \
	    else \
	      echo "FAIL  $$test, seed $$seed (exit $$status, $$seconds s, log $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# RTL run with the clock gate assertions of the gate check bound in
ring-handover-sim: $(HANDOVER_LIST) $(GATE_CHECK_FILES) $(MODE_RTL_BENCH)
	@test -n "$(SIM_EXE)" || { echo "SIM_EXE is not set"; exit 1; }
	rm -rf $(HANDOVER_DIR)
	mkdir -p $(HANDOVER_DIR)
	@{ grep -v 'berea_bf_tb.sv' $(HANDOVER_LIST); for file in $(GATE_CHECK_FILES) $(MODE_RTL_BENCH); do echo "$$file"; done; } \
	  > $(HANDOVER_DIR)/files.f
	@failed=0; \
	for seed in $(MODE_SEEDS); do \
	  log=$(HANDOVER_DIR)/handover_$$seed.log; \
	  start=$$(date +%s.%N); status=0; \
	  $(SIM_EXE) $(MODE_RTL_SIM_OPTIONS) -f $(HANDOVER_DIR)/files.f +seed=$$seed > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  checkers=$$(grep -c '^GATE CHECKS' $$log); \
	  gate_failures=$$(grep -c 'gate check:' $$log); \
	  grep -v '^GATE CHECKS\|^trial [0-9]\|^ ' $$log | sed 's/^/  /'; \
	  echo "  gate checkers reporting $$checkers, gate check failures $$gate_failures"; \
	  if [ $$status -eq 0 ] && grep -q '^HANDOVER PASS' $$log && ! grep -q 'HANDOVER FAIL' $$log \
	      && [ $$checkers -ge 5 ] && [ $$gate_failures -eq 0 ]; then \
	    echo "pass  ring reset inside weight handovers, seed $$seed ($$seconds s)"; \
	  else \
	    echo "FAIL  ring reset inside weight handovers, seed $$seed (exit $$status, $$seconds s, log $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
