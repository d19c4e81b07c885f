include = ["signoff/berea_bf.limits.toml", "signoff/berea_bf.common.toml"]

design = "design.json"

[files]
synth = "build/synth/berea_bf.v"
def = "build/flow/final/berea_bf.def"
gds = "build/flow/final/berea_bf.gds"

# the chip places release 2.0 anew, on its own outline, and its wiring keeps each bus on the edge and
# in the order of release 1.1 (and 1.4); the frame was written from the release 1.1 DEF by scripts/pin_frame.py
[frozen]
start = "signoff/frames/berea_bf_1_1.def"
keep = ["ports", "pin_order"]
reason = "release 2.0 is a new layout on a smaller outline, and the chip re-places it with the pin order that its wiring to releases 1.1 to 1.4 has"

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
