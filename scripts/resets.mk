EVENT_RESET_DIR ?= build/resets

# the RTL under test, by default the working tree; point EVENT_RESET_RTL_DIR at another copy's rtl folder.
# each copy runs in a folder of its own, named after the folder that holds its rtl
EVENT_RESET_RTL_DIR ?= rtl
EVENT_RESET_NAME ?= $(if $(filter rtl rtl/,$(EVENT_RESET_RTL_DIR)),current,$(notdir $(patsubst %/rtl,%,$(abspath $(EVENT_RESET_RTL_DIR)))))
EVENT_RESET_RUN_DIR = $(EVENT_RESET_DIR)/$(EVENT_RESET_NAME)
EVENT_RESET_RTL_FILES ?= $(patsubst rtl/%,$(EVENT_RESET_RTL_DIR)/%,$(RTL_FILES))
EVENT_RESET_BENCH := tests/resets/event_reset_tb.sv
EVENT_RESET_LANES ?= 6 4
EVENT_RESET_SEED ?= 1

# the bench list gives the options, the macro models and the clock gate cell
EVENT_RESET_LIST ?= tb/bench.f

.PHONY: event-reset-sim

event-reset-sim: $(EVENT_RESET_LIST) $(EVENT_RESET_RTL_FILES) $(EVENT_RESET_BENCH)
	@test -n "$(SIM_EXE)" || { echo "SIM_EXE is not set"; exit 1; }
	@test -n "$(EVENT_RESET_RTL_FILES)" || { echo "no RTL files named"; exit 1; }
	rm -rf $(EVENT_RESET_RUN_DIR)
	mkdir -p $(EVENT_RESET_RUN_DIR)
	@failed=0; \
	for lanes in $(EVENT_RESET_LANES); do \
	  list=$(EVENT_RESET_RUN_DIR)/lanes$$lanes.f; \
	  log=$(EVENT_RESET_RUN_DIR)/lanes$$lanes.log; \
	  { echo "-DEVENT_RESET_LANES=$$lanes"; grep -v '^rtl/\|berea_bf_tb\.sv' $(EVENT_RESET_LIST); \
	    for file in $(EVENT_RESET_RTL_FILES) $(EVENT_RESET_BENCH); do echo "$$file"; done; } > $$list; \
	  start=$$(date +%s.%N); status=0; \
	  $(SIM_EXE) $(MODE_RTL_SIM_OPTIONS) -f $$list +seed=$(EVENT_RESET_SEED) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  grep '^LANES [0-9]*:\|^CHECK FAILED' $$log | head -12 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && grep -q '^RESET EVENTS PASS' $$log && ! grep -q 'RESET EVENTS FAIL' $$log; then \
	    echo "pass  events across a core reset, LANES $$lanes, $(EVENT_RESET_RTL_DIR) ($$seconds s)"; \
	  else \
	    echo "FAIL  events across a core reset, LANES $$lanes, $(EVENT_RESET_RTL_DIR) (exit $$status, $$seconds s, log $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
