FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD_DIR ?= $(PROJECT_DIR)/build/flow
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORY_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export DESIGN_NAME = berea_bf
export DESIGN_NICKNAME = berea_bf
export PLATFORM = ihp-sg13g2

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/berea_bf.v
export SDC_FILE ?= $(firstword $(wildcard $(PROJECT_DIR)/constraints/flow.sdc) $(PROJECT_DIR)/constraints/func.sdc)

# libraries and corners
export ADDITIONAL_LEFS = $(foreach m,$(MEMORY_MASTERS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MEMORY_MASTERS),$(SRAM_VIEWS)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MEMORY_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(MEMORY_MASTERS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# run
export NUM_CORES = 4
export OR_SEED = 7

# floorplan
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_UTILIZATION_TOLERANCE = 0.005
# release 2.1 keeps the outline of release 2.0, which the chip has placed, so the die comes from its pin
# frame and the utilization of the larger netlist is checked against the target instead of setting the die
export FLOORPLAN_FRAME = signoff/frames/berea_bf_2_0.def
export FLOORPLAN_ASPECT_RATIO = 1.4
export FLOORPLAN_CORE_MARGIN = 10
export FLOORPLAN_MACRO_HALO = 10
# 81 and 98 nets cross the two halves of the gap in run L9, under three quarters of what 60 um offers
# the global router
export FLOORPLAN_CENTRAL_GAP = 60
# the south result bus passes under row 3, above the keep-out; 40 um holds its 53 nets on Metal3
# alone beside the via stacks of the rails there
export FLOORPLAN_RESULT_SLOT = 40
export FLOORPLAN_EDGE_CHANNEL_SHARE = 0.15
export MACRO_PLACE_HALO = $(FLOORPLAN_MACRO_HALO) $(FLOORPLAN_MACRO_HALO)
-include $(FLOW_BUILD_DIR)/floorplan/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# tracks and the reserved Metal5 tracks
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export METAL5_TRACK_PITCH = 0.42
# with the core three rows up, an offset of 0.42 um puts every fourth rail midway between two
# reserved tracks, where its stack can rise without a jog.
export METAL5_TRACK_OFFSET = 0.42
export RESERVED_TRACK_STEP = 4
export RESERVED_TRACK_WIDTH = 0.20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# keep-out and rows
export TAPCELL_TCL = $(FLOW_DIR)/keepout.tcl

# scan flops
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_swap.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_connections.tcl
export RAIL_WIDTH = 0.44
export METAL5_STRAP_WIDTH = 0.9
export METAL5_STRAP_BANDS = 6
export METAL4_STRAP_WIDTH = 0.7
export TOPMETAL1_STRAP_WIDTH = 2.2
export TOPMETAL1_STRAP_PITCH = 37.8

# placement
export CELL_PAD_SITES = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/before_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = clk 8 ring_clk 1
# spare clusters for metal-only fixes by region, one clock domain for each cluster's register, one
# cluster for each 100 registers of the unit that the region serves. An event bit takes two registers
# on clk in the ring node strip besides one on ring_clk, so that strip has two more clusters on clk
# than its 111 core-side registers give, enough for two more event bits.
SPARE_CLK_3 = clk clk clk
export SPARE_CLUSTERS = lane0 {$(SPARE_CLK_3)} lane1 {$(SPARE_CLK_3)} lane2 {$(SPARE_CLK_3)} \
  lane3 {$(SPARE_CLK_3)} lane4 {$(SPARE_CLK_3)} lane5 {$(SPARE_CLK_3)} memory {clk clk clk clk clk} \
  output {clk clk clk clk clk clk clk} ring_node {ring_clk ring_clk ring_clk ring_clk clk clk clk clk}
# resets reach their synchronizers straight from the port, so those first stages are found by the port
export SCAN_ASYNC_INPUTS = rst_n ring_rst_n
export SCAN_PORT_BUFFER = sg13g2_buf_2
# both resets asserted with the synchronizers bypassed, to find the flops that reset
export SCAN_RESET_CASE = test_mode 1 rst_n 0 ring_rst_n 0

# clock tree
# the kit's fanout limit of 8 holds for clock nets too, so leaf clusters stay at 8 sinks
export CTS_CLUSTER_SIZE = 8
# no CTS_BUF_DISTANCE: the tree builder buffers long clock wires itself, and a distance of 160 to
# 200 um made the tree 25 levels deep with 0.7 ns more latency
export SKIP_CTS_REPAIR_TIMING = 1
# the padding lives only in the session that sets it, so each stage that legalizes sets it again
export PRE_CTS_TCL = $(FLOW_DIR)/clock_distribution.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# the designed distribution of the specification's Clock tree section: sg13g2_buf_8 stages at most 300 um
# apart from the clk pin to the taps
export CLOCK_TRUNK_CELL = sg13g2_buf_8
export CLOCK_TRUNK_SPACING = 300
export CLOCK_SNAPSHOT_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
export CLOCK_LANE_GATES = u_lane*.u_mac_lane.u_clock_gate.u_cell
# the clock gates of the registers that capture the macros' read data: the lane weight registers and
# the reader's word registers
export CLOCK_CAPTURE_GATES = *.u_weight_clock_gate.u_cell u_reader.g_word*.u_clock_gate.u_cell
export MACRO_CLOCK_LEAD = 0.72
export CLOCK_CAPTURE_OFFSET = 0.08
# setup uncertainty of the constraints, which the capture lead takes back out of the required time
export CLOCK_SETUP_UNCERTAINTY = 0.26
export MACRO_CLOCK_SLEW = 0.13
# the trim on a global route: paths stop at the hubs of the distribution; leads over the drivers and over
# the capturing registers without the derates held within bounds
export CLOCK_TRIM_STOP = ^clock_(trunk|branch)_
export CLOCK_TRIM_SIZES = 1 2 4 8 16
export CLOCK_TRIM_DELAY_CELL = sg13g2_buf_2
export CLOCK_TRIM_STEPS = 40
export CLOCK_TRIM_LEAST = 0.002
# registers beyond this distance from the middle of the arrivals add their mean distance to the cost, and
# the steps come from the clock paths of this many of the earliest and of the latest leaves
export CLOCK_TRIM_BAND = 0.09
export CLOCK_TRIM_PATHS = 3
export CLOCK_LEAD_MIN = 0.65
export CLOCK_LEAD_MAX = 0.76
export CLOCK_CAPTURE_LEAD_MIN = 0.78
export CLOCK_TRIM_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_TRUNK_SMALL_BUFFERS = sg13g2_buf_1 sg13g2_buf_2
export CLOCK_TRUNK_BUFFER = sg13g2_buf_4
# a trunk buffer whose input breaks an antenna rule after routing takes the next size of this list
export CLOCK_TRUNK_ANTENNA_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# hold into the SRAMs needed 0.1 ns of margin to survive extraction
export HOLD_SLACK_MARGIN = 0.1
# the repairs after the clock tree and the global route work on every path below this slack by their
# estimates, so that the routed layout keeps the setup of release 2.1 (+0.313 ns) where the capture
# offset of the lane weight registers takes slack from the multiply-add paths that start at them
export SETUP_SLACK_MARGIN = 0.4

# routing
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# extracted parasitics leave only the spread between extractions for the hold margin to cover
export ROUTED_HOLD_MARGIN = 0.05
# the routed repairs take every end below the setup of release 2.1 (+0.313 ns) with a margin for the
# difference between the flow's extraction and sign-off's
export ROUTED_SETUP_MARGIN = 0.35

# decap wherever four sites or more stand free outside the padding, and fill cells in the rest; the
# chip fills metal itself. decap in the fill step gave no DRC marker in run D1
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
# the padding of the manufacturability rules admits fill cells only, not decap
export PRE_FILLCELL_TCL = $(FLOW_DIR)/decap_padding.tcl
