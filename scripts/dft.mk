PYTHON ?= /usr/bin/python3
DFT_DIR := build/dft

# kit models for gate-level runs
DFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_MODELS := $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# each netlist runs in a folder named after its own folder and file, so runs of
# build/synth/berea_bf.v and build/flow/final/berea_bf.v are kept apart
DFT_RUN = $(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))
SCAN_RUN_DIR = $(DFT_DIR)/scan/$(DFT_RUN)
RESET_RUN_DIR = $(DFT_DIR)/reset/$(DFT_RUN)

# the netlist whose traced chains give the expected lengths, normally the one under test
CHAINS_FROM ?= $(NETLIST)

# file list of a run: models as libraries, so that the testbench is the only top
DFT_FILE_LIST = { echo "+define+FUNCTIONAL"; for model in $(DFT_MODELS); do echo "-v $$model"; done; \
  echo "$(1)/netlist.v"; echo "$(2)"; } > $(1)/files.f

# lines of the log that are shown
SCAN_REPORT = /^chain  length/ { shown = 1 } shown
RESET_REPORT = / ns[: ]|^(both|core|ring) resets?: /

# simulation and verdict
DFT_SIMULATE = start=$$(date +%s.%N); status=0; \
  $(SIM_EXE) $(GATE_SIM_OPTIONS) -f $(1)/files.f $(3) > $(1)/sim.log 2>&1 || status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  awk '$(4)' $(1)/sim.log; \
  if [ $$status -eq 0 ] && grep -q "^$(2) PASS" $(1)/sim.log && ! grep -q "$(2) FAIL" $(1)/sim.log; then \
    echo "pass  $(5) ($$seconds s)"; \
  else \
    echo "FAIL  $(5) (exit $$status, $$seconds s, log $(1)/sim.log)"; exit 1; \
  fi

.PHONY: scan-sim reset-sim

scan-sim:
	@test -n "$(NETLIST)" || { echo "usage: make scan-sim NETLIST=netlist-with-scan.v"; exit 1; }
	@test -n "$(SIM_EXE)" || { echo "SIM_EXE is not set"; exit 1; }
	rm -rf $(SCAN_RUN_DIR)
	mkdir -p $(SCAN_RUN_DIR)
	cp $(NETLIST) $(SCAN_RUN_DIR)/netlist.v
	cp $(CHAINS_FROM) $(SCAN_RUN_DIR)/chains_from.v
	$(PYTHON) scripts/scan_chains.py $(SCAN_RUN_DIR)/chains_from.v \
	  --list $(SCAN_RUN_DIR)/chains.txt --lengths $(SCAN_RUN_DIR)/lengths.hex
	@$(call DFT_FILE_LIST,$(SCAN_RUN_DIR),tests/scan/scan_shift_tb.sv)
	@$(call DFT_SIMULATE,$(SCAN_RUN_DIR),SCAN,+chain_lengths=$(SCAN_RUN_DIR)/lengths.hex,$(SCAN_REPORT),scan shift $(NETLIST))

# spare registers that carry event bits in a netlist made with metal only, as group[bit]=instance,
# since such registers keep the spare's name (release 1.4: events_pending[4]=spare_ring_node_5_reg
# events_held[4]=spare_ring_node_4_reg error[4]=spare_ring_node_3_reg)
RESET_SPARE_REGISTERS ?=

reset-sim:
	@test -n "$(NETLIST)" || { echo "usage: make reset-sim NETLIST=netlist.v"; exit 1; }
	@test -n "$(SIM_EXE)" || { echo "SIM_EXE is not set"; exit 1; }
	rm -rf $(RESET_RUN_DIR)
	mkdir -p $(RESET_RUN_DIR)
	cp $(NETLIST) $(RESET_RUN_DIR)/netlist.v
	$(PYTHON) scripts/reset_probes.py $(RESET_RUN_DIR)/netlist.v -o $(RESET_RUN_DIR)/reset_probes.svh \
	  $(foreach register,$(RESET_SPARE_REGISTERS),--spare '$(register)')
	@$(call DFT_FILE_LIST,$(RESET_RUN_DIR),tests/reset/reset_x_tb.sv)
	@$(call DFT_SIMULATE,$(RESET_RUN_DIR),RESET,+incdir+$(RESET_RUN_DIR),$(RESET_REPORT),four-state reset $(NETLIST))
