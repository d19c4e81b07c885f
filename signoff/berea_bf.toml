include = ["signoff/berea_bf.limits.toml", "signoff/berea_bf.common.toml"]

design = "design.json"

[files]
synth = "build/synth/berea_bf.v"
def = "build/flow/final/berea_bf.def"
gds = "build/flow/final/berea_bf.gds"

# the chip keeps the block of release 1.1: its outline and pins stand in a frame written from the
# release 1.1 DEF by scripts/pin_frame.py
[frozen]
start = "signoff/frames/berea_bf_1_1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 1.2 and 1.3 are new layouts of the same block, and the chip's wiring to it stays as for release 1.1"

# power recovery: 20% below the 26.63 mW of release 1.1 (run L13) on the locked workload
[[goal]]
figure = "power_mw"
max = 21.3

# the interface bounds SATURATED at 16 ring cycles after the clipped result is taken
[[goal]]
figure = "bench_saturated_latency_ring_cycles"
max = 16

# the release setting for IHP blocks of over 10,000 cells, where the kit's extra rules take over an hour on one core
[decks]
extra_rules = false
