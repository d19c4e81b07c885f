include = ["signoff/berea_bf.limits.toml", "signoff/berea_bf.common.toml"]

# release 1.1: the saturation flag, made as a functional ECO on the routed release 1.0 layout
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/berea_bf.v"
def = "build/flow/final/berea_bf.def"
gds = "build/flow/final/berea_bf.gds"

[frozen]
start = "build/flow/release_1_0/berea_bf.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_output.saturated$_DFF_P_", "u_ring_node.events_pending[3]$_DFF_P_", "u_ring_node.events_held[3]$_DFFE_PP_",
  "u_ring_node.error[3]$_DFF_PP0_"]
reason = "the four registers that the ECO adds for the saturation flag (in the output stage) and for its pending, held and ERROR bits (in the ring node) are new sinks of the clock tree, each on a leaf below the fanout limit"

# the ECO moves and removes no cell of the start
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the ECO leaves throughput and latency as they were in release 1.0
[[goal]]
figure = "bench_max_frame_cycles"
max = 16384

[[goal]]
figure = "bench_max_frame_latency_cycles"
max = 16402

# the interface bounds SATURATED at 16 ring cycles after the clipped result is taken
[[goal]]
figure = "bench_saturated_latency_ring_cycles"
max = 16

# the release setting for IHP blocks of over 10,000 cells, where the kit's extra rules take over an hour on one core
[decks]
extra_rules = false
