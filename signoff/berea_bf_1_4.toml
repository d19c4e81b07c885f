include = ["signoff/berea_bf.limits.toml", "signoff/berea_bf.common.toml"]

# release 1.4: the stall flag, made with metal only on the routed release 1.3 layout
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/berea_bf.v"
def = "build/flow/final/berea_bf.def"
gds = "build/flow/final/berea_bf.gds"

# the base layers of release 1.3 are made: every cell stays the same cell in the same place, the
# clock tree keeps its cells and sinks, and TopVia1 and TopMetal1 (the power grid's top) keep their shapes
[frozen]
start = "build/flow/release_1_3/berea_bf.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.4 changes only the metal of release 1.3, whose base layers are made, and builds the stall flag from its spare cells"

# events_held[4] is the spare register that the ECO took, so it carries the spare's name
[[crossing]]
scheme = "qualified"
from = ["spare_ring_node_4_reg"]
reason = "events_held[4], the stall flag held still while the event request is high; the ring node takes it only after its synchronized request, as it does the other held event bits"

# nothing added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the power goal of release 1.2 on the locked workload
[[goal]]
figure = "power_mw"
max = 21.3

# the interface bounds SATURATED and STALLED at 16 ring cycles after their event
[[goal]]
figure = "bench_saturated_latency_ring_cycles"
max = 16

[[goal]]
figure = "bench_stalled_latency_ring_cycles"
max = 16

# the release setting for IHP blocks of over 10,000 cells, where the kit's extra rules take over an hour on one core
[decks]
extra_rules = false
