PYTHON ?= /usr/bin/python3

GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
PNR_EXE ?= $(or $(shell command -v laypnr),laypnr)
OPENROAD_EXE ?= $(PNR_EXE)
export PNR_EXE OPENROAD_EXE

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

DESIGN_FIELD = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print($(1))")
RTL_FILES ?= $(call DESIGN_FIELD,' '.join(d['files']))
BENCH_TOP ?= $(call DESIGN_FIELD,d['bench']['top'])
BENCH_PERIOD ?= $(call DESIGN_FIELD,d['clocks'][0]['period_ns'])

.PHONY: synth synth-lanes4 reference equiv-synth equiv-placed equiv-final sim check-tools

EQUIVALENCE_DIR = build/eqcheck

check-tools:
	@for tool in $(GATESYN) $(POPPY) $(EQCHECK) $(PNR_EXE); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
		echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/berea_bf.v
export SYNTH_NETLIST

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl 6 $(SYNTH_DIR) stages $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

synth-lanes4: tools/synth.tcl constraints/func.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)/lanes4
	$(GATESYN) tools/synth.tcl 4 $(SYNTH_DIR)/lanes4 count $(RTL_FILES) > $(SYNTH_DIR)/lanes4/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/lanes4/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/lanes4/synth.log || true
	cat $(SYNTH_DIR)/lanes4/summary.txt

# references for equivalence
REFERENCE_OPTIONS = --top berea_bf $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=6

$(SYNTH_DIR)/reference.v: $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) ref $(REFERENCE_OPTIONS) --findings $(SYNTH_DIR)/reference.findings -o $@ $(RTL_FILES)

$(SYNTH_DIR)/reference_without_scan.v: $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) ref $(REFERENCE_OPTIONS) --remove-port scan_out \
		--findings $(SYNTH_DIR)/reference_without_scan.findings -o $@ $(RTL_FILES)

reference: $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference_without_scan.v

# equivalence
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the real
# build folder with its inputs copied one level down
EQCHECK_ROOT = $(shell realpath -m build)/eqcheck
EQCHECK_BUDGET ?= 3600
EQCHECK_JOB = $(PYTHON) $(CURDIR)/tools/eqcheck/make_job.py $(addprefix --liberty ,$(SLOW_LIBS)) \
    --clock clk --clock ring_clk --budget $(EQCHECK_BUDGET) --threads 4 -o job.yaml
EQCHECK_RUN = start=$$(date +%s); status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
    grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

equiv-synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v
	rm -rf $(EQCHECK_ROOT)/synth
	mkdir -p $(EQCHECK_ROOT)/synth/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_NETLIST) $(EQCHECK_ROOT)/synth/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_ROOT)/synth/in/stages
	cd $(EQCHECK_ROOT)/synth && $(EQCHECK_JOB) --golden in/reference.v --boxes in/reference.v.boxes \
		--candidate in/berea_bf.v --hints in/stages
	cd $(EQCHECK_ROOT)/synth && $(EQCHECK_RUN)

# the flow's include comes after this one, so its placed netlist is named at the second expansion
.SECONDEXPANSION:
equiv-placed: $$(PLACED_DEF) $(SYNTH_NETLIST) $(SYNTH_DIR)/reference_without_scan.v
	@test -n "$(PLACED_NETLIST)" || { echo "PLACED_NETLIST is not set"; exit 1; }
	rm -rf $(EQCHECK_ROOT)/placed
	mkdir -p $(EQCHECK_ROOT)/placed/in
	cp $(SYNTH_DIR)/reference_without_scan.v $(SYNTH_DIR)/reference_without_scan.v.boxes $(EQCHECK_ROOT)/placed/in/
	$(PYTHON) tools/eqcheck/remove_port.py $(PLACED_NETLIST) $(EQCHECK_ROOT)/placed/in/placed.v --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_ROOT)/placed/in/stages
	cd $(EQCHECK_ROOT)/placed && $(EQCHECK_JOB) --golden in/reference_without_scan.v \
		--boxes in/reference_without_scan.v.boxes --candidate in/placed.v --hints in/stages \
		--constant scan_en=0 --constant test_mode=0
	cd $(EQCHECK_ROOT)/placed && $(EQCHECK_RUN)

# the final netlist, after the clock tree, repairs and the routed-stage ECO, against the RTL
FINAL_REFERENCE = $(SYNTH_DIR)/reference_without_scan.v

equiv-final: $$(FINAL_NETLIST) $$(FINAL_REFERENCE)
	rm -rf $(EQCHECK_ROOT)/final
	mkdir -p $(EQCHECK_ROOT)/final/in
	cp $(FINAL_REFERENCE) $(FINAL_REFERENCE).boxes $(EQCHECK_ROOT)/final/in/
	$(PYTHON) tools/eqcheck/remove_port.py $(FINAL_NETLIST) $(EQCHECK_ROOT)/final/in/final.v --port scan_out
	cd $(EQCHECK_ROOT)/final && $(EQCHECK_JOB) --golden in/reference_without_scan.v \
		--boxes in/reference_without_scan.v.boxes --candidate in/final.v \
		--constant scan_en=0 --constant test_mode=0
	cd $(EQCHECK_ROOT)/final && $(EQCHECK_RUN)

# the bench's stall run at gate level on the final netlist. The release 1.3 netlist, which has no
# STALLED, fails ten of its STALLED checks (release 1.4 record)
STALL_GATE_DIR = build/stall_gates
STALL_GATE_RUN = +test=stalled +seed=2
STALL_GATE_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

.PHONY: stall-gate-sim
stall-gate-sim: $$(FINAL_NETLIST)
	rm -rf $(STALL_GATE_DIR)
	mkdir -p $(STALL_GATE_DIR)
	cp $(FINAL_NETLIST) $(STALL_GATE_DIR)/netlist.v
	{ echo "+define+FUNCTIONAL"; for model in $(STALL_GATE_MODELS); do echo "-v $$model"; done; \
	  echo "$(STALL_GATE_DIR)/netlist.v"; echo "tb/berea_bf_tb.sv"; } > $(STALL_GATE_DIR)/files.f
	$(POPPY) $(GATE_SIM_OPTIONS) -f $(STALL_GATE_DIR)/files.f --top $(BENCH_TOP) $(STALL_GATE_RUN) \
	  +period_ns=$(BENCH_PERIOD) > $(STALL_GATE_DIR)/sim.log 2>&1; \
	stalled=$$(grep -c '^CHECK FAILED.*STALLED' $(STALL_GATE_DIR)/sim.log); \
	echo "final netlist: $$(grep -v '^\s*$$' $(STALL_GATE_DIR)/sim.log | tail -1), $$stalled failed STALLED checks"; \
	if grep -q '^BENCH PASS' $(STALL_GATE_DIR)/sim.log && ! grep -q 'BENCH FAIL' $(STALL_GATE_DIR)/sim.log; then \
	  echo "pass  the stall run on the final netlist"; \
	else \
	  echo "FAIL  the stall run on the final netlist (log $(STALL_GATE_DIR)/sim.log)"; exit 1; \
	fi

# simulation
# a run is one word of BENCH_RUNS, with commas in place of the blanks between its plusargs
SIM_DIR := build/sim
SIM_LIST ?= tb/bench.f

sim: $(SIM_LIST)
	@test -n "$(BENCH_RUNS)" || { echo "BENCH_RUNS names no run"; exit 1; }
	mkdir -p $(SIM_DIR)
	failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo "$$run" | sed 's/^+//; s/,+/_/g' | tr -c 'A-Za-z0-9=_\n' '_'); \
		plusargs=$$(echo "$$run" | tr ',' ' '); \
		$(POPPY) sim -f $(SIM_LIST) --top $(BENCH_TOP) --seed 1 $$plusargs +period_ns=$(BENCH_PERIOD) \
			> $(SIM_DIR)/$$name.log 2>&1; status=$$?; \
		last=$$(grep -v '^\s*$$' $(SIM_DIR)/$$name.log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run (exit $$status, last line: $$last)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# clock gate assertions bound into the bench runs
GATE_CHECK_DIR ?= build/gates
GATE_CHECK_LIST ?= tb/bench.f
GATE_CHECK_FILES := tests/gates/gate_assertions.sv tests/gates/result_assertions.sv tests/gates/bind.sv

# runs beyond the locked list for cases that it never reaches, each as case:plusargs:driver. The driver is
# bound in for that run alone, and the run fails unless its log counts the case at least once. W5 is the
# beam output held at the late result load of a frame's last group, and W6 a core reset at the last sum
# or the late result load, which seed 1 of stalled_resets reaches without a driver.
# make gate-check-cases runs these alone
GATE_CASE_RUNS ?= W5:+test=backpressure,+seed=1:tests/gates/hold_driver.sv W6:+test=stalled_resets,+seed=1:

.PHONY: gate-check gate-check-cases

gate-check: GATE_CHECK_RUNS = $(BENCH_RUNS)
gate-check-cases: GATE_CHECK_RUNS =

gate-check gate-check-cases: $(GATE_CHECK_LIST) $(GATE_CHECK_FILES)
	@test -n "$(GATE_CHECK_RUNS)$(GATE_CASE_RUNS)" || { echo "no run named"; exit 1; }
	mkdir -p $(GATE_CHECK_DIR)
	failed=0; \
	for run in $(GATE_CHECK_RUNS) $(GATE_CASE_RUNS); do \
		case_name=; driver=; words=$$run; \
		if [ "$${run#*:}" != "$$run" ]; then \
			case_name=$${run%%:*}; words=$${run#*:}; driver=$${words#*:}; words=$${words%%:*}; \
		fi; \
		name=$$(echo "$$words" | sed 's/^+//; s/,+/_/g' | tr -c 'A-Za-z0-9=_\n' '_')$${case_name:+_$$case_name}; \
		plusargs=$$(echo "$$words" | tr ',' ' '); \
		log=$(GATE_CHECK_DIR)/$$name.log; \
		$(POPPY) sim -f $(GATE_CHECK_LIST) $(GATE_CHECK_FILES) $$driver --top $(BENCH_TOP) --seed 1 $$plusargs \
			+period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
		checkers=$$(grep -c '^GATE CHECKS' $$log); \
		failures=$$(grep -c 'gate check:' $$log); \
		reached=1; seen=; \
		if [ -n "$$case_name" ]; then \
			seen=$$(grep -m1 "^GATE CASE $$case_name: " $$log | sed 's/^GATE CASE //'); \
			reached=$$(echo "$$seen" | sed -n 's/^[^:]*: \([0-9]*\) .*/\1/p'); \
			seen="$${seen:-$$case_name: no count}"; \
		fi; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
			&& [ $$checkers -ge 5 ] && [ $$failures -eq 0 ] && [ "$${reached:-0}" -gt 0 ]; then \
			echo "pass  $$words$${seen:+ ($$seen)}"; \
		else \
			echo "FAIL  $$words (exit $$status, $$checkers checkers reported, $$failures gate failures shown$${seen:+, $$seen})"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# gate-level simulations of the project's own scan and reset benches
SIM_EXE ?= $(POPPY)
GATE_SIM_OPTIONS ?= sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1

# the timed run of the glitch record keeps the cells' delays and negative check limits, and reports
# violations without corrupting state, because the synchronizers' first stages are expected to fail
# their checks
GLITCH_TIMED_OPTIONS ?= $(filter-out -nospecify,$(GATE_SIM_OPTIONS)) +neg_tchk +no_notifier

# clock tree: the kit's fanout limit of 8 at the leaves, and a skew bound, without which the
# tree builder trades up to a tenth of the period of skew for setup slack. sg13g2_buf_4 or
# sg13g2_inv_4 drives each leaf cluster, at a slew aim of 0.10 ns at the registers, because the
# builder otherwise sizes the leaves up to build the capture offset by speeding up every other register
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.08 -latency_as_skew -max_slew 0.1 \
    -sink_clustering_buffer "sg13g2_buf_4 sg13g2_inv_4"

# clock trunks on Metal4 and Metal5, sourced by flow/before_global_route.tcl
export CLOCK_TRUNK_ROUTING_TCL = $(CURDIR)/tools/clock_trunk_routing.tcl

# the routed-stage repairs of flow/eco.tcl leave every cell that they do not change where it stands
export ECO_REPAIR_ARGS = -skip_cell_moves

# gate-level mode tests start every register at a random value, as silicon does, because a scan shift
# moves the unknown value of registers that traffic never loaded into control registers; the argument
# seeds that start
MODE_GATE_SIM_OPTIONS = $(GATE_SIM_OPTIONS) -initreg random:$(1)

# RTL mode tests take the same options, less the switch for cell timing
MODE_RTL_SIM_OPTIONS ?= $(filter-out -nospecify,$(GATE_SIM_OPTIONS))

# mutant 91 begin
# mutant 91 against the rtl, ring node alone
MUTANT_91_PATCH ?= scripts/mutants/ring_assembly.patch
MUTANT_91_DIR ?= $(EQCHECK_ROOT)/mutant_91
MUTANT_91_OPTIONS = --top ring_node -G LANES=6 $(addprefix --lib ,$(SLOW_LIBS))
MUTANT_91_COMMON = $(addprefix rtl/,synchronizer.sv clock_gate.sv)

# the two assembly registers differ after every header byte, so the proof runs through a witness: the
# release ring node with the mutant's assembly register beside its own, and invariants that say where the
# two agree. the checker proves both links and takes nothing in the hints on trust
MUTANT_91_INVARIANTS = "word phase = witness:phase[1:0]" "word index = witness:byte_index[1:0]" \
    "word served = witness:served" "word write = witness:write_packet" \
    "word golden = witness:assembly[23:0]" "word mutant = witness:mutant_assembly[23:0]" \
    "inv phase == 2'd3 | index == 2'd0" \
    "inv phase != 2'd3 | index == 2'd0 | golden[23:16] == mutant[23:16]" \
    "inv phase != 2'd3 | index[1] == 1'b0 | golden[15:8] == mutant[15:8]" \
    "inv phase != 2'd3 | index != 2'd3 | golden == mutant" \
    "inv phase != 2'd3 | index == 2'd0 | served == 1'b0 | write == 1'b1 | golden == mutant"

.PHONY: equiv-mutant-91

equiv-mutant-91: EQCHECK_BUDGET = 300
equiv-mutant-91: $(MUTANT_91_PATCH)
	rm -rf $(MUTANT_91_DIR)
	mkdir -p $(MUTANT_91_DIR)/in/witness $(MUTANT_91_DIR)/mutant $(MUTANT_91_DIR)/witness
	cp -r rtl $(MUTANT_91_DIR)/mutant/
	patch -p1 -s -d $(MUTANT_91_DIR)/mutant < $(MUTANT_91_PATCH)
	$(GATESYN) ref $(MUTANT_91_OPTIONS) -o $(MUTANT_91_DIR)/in/reference.v \
		$(MUTANT_91_COMMON) rtl/ring_node.sv > $(MUTANT_91_DIR)/reference.log 2>&1
	$(GATESYN) $(MUTANT_91_OPTIONS) --threads 4 --same-polarity --registers keep --stages $(MUTANT_91_DIR)/stages \
		-o $(MUTANT_91_DIR)/in/mutant.v $(MUTANT_91_COMMON) $(MUTANT_91_DIR)/mutant/rtl/ring_node.sv \
		> $(MUTANT_91_DIR)/synth.log 2>&1

	{ sed '/^endmodule/d' rtl/ring_node.sv; echo '(* keep *) logic [23:0] mutant_assembly;'; \
		awk '/^    always_ff/ { block = ""; inside = 1 } inside { block = block $$0 "\n" } \
			inside && /^    end$$/ { inside = 0; if (block ~ /assembly <=/) printf "%s", block } \
			/wire (data_byte|read_first) =/' $(MUTANT_91_DIR)/mutant/rtl/ring_node.sv \
			| sed 's/\<\(assembly\|data_byte\|read_first\)\>/mutant_&/g'; \
		echo endmodule; } > $(MUTANT_91_DIR)/witness/ring_node.sv
	$(GATESYN) ref $(MUTANT_91_OPTIONS) -o $(MUTANT_91_DIR)/in/witness/witness.v \
		$(MUTANT_91_COMMON) $(MUTANT_91_DIR)/witness/ring_node.sv > $(MUTANT_91_DIR)/witness.log 2>&1
	printf '%s\n' "middle witness witness.v ring_node" "chain witness" "link A witness" $(MUTANT_91_INVARIANTS) \
		"link witness B" $(MUTANT_91_INVARIANTS) "word netlist = B:assembly[23:0]" "map netlist = mutant" \
		> $(MUTANT_91_DIR)/in/witness/hints.lec
# registers that the netlist stores inverted, for want of a flip-flop with a set pin
	awk -F'\t' '$$5 == "inverted" { n++; print "word inverted" n " = B:@q:" $$3; \
		print "word source" n " = witness:" $$1; print "map inverted" n " = ~source" n }' \
		$(MUTANT_91_DIR)/stages/ladder.txt >> $(MUTANT_91_DIR)/in/witness/hints.lec

# from a ring reset, because from a state that no reset reaches (a byte index of 3 outside the data phase)
# the mutant completes a word on a header byte
	cd $(MUTANT_91_DIR) && $(EQCHECK_JOB) --golden in/reference.v --boxes in/reference.v.boxes \
		--candidate in/mutant.v --top ring_node --hints in/witness
	cd $(MUTANT_91_DIR) && sed -i 's/^mode: replace$$/mode: reset/' job.yaml \
		&& printf '%s\n' 'reset: {ring_reset_n: 0}' 'reset_cycles: 1' >> job.yaml
	cd $(MUTANT_91_DIR) && $(EQCHECK_RUN)
# mutant 91 end

# the smallest case of the hand-off model's hold miss of release 1.4: an input held by a tie cell sets
# the early slew of its gate in sign-off's timer and not in the router's
.PHONY: held-slew-case
held-slew-case:
	tools/held_slew_case/run.sh $(CURDIR)/build/held_slew_case
