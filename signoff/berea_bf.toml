include = ["signoff/berea_bf.limits.toml", "signoff/berea_bf.common.toml"]

design = "design.json"

[files]
synth = "build/synth/berea_bf.v"
def = "build/flow/final/berea_bf.def"
gds = "build/flow/final/berea_bf.gds"

# release 2.1 is a drop-in for release 2.0, so the chip keeps its floorplan and wiring; the frame
# was written from the release 2.0 DEF by scripts/pin_frame.py
[frozen]
start = "signoff/frames/berea_bf_2_0.def"
keep = ["ports", "pins", "outline"]
reason = "release 2.1 is the 140 MHz grade of release 2.0 and takes its outline, pin shapes and ports unchanged"

# the energy per cycle of release 1.2's goal of 21.3 mW at 115 MHz, at 140 MHz (21.3 x 140 / 115),
# over the cycles of the locked workload that the bench marks
[[goal]]
figure = "power_mw"
max = 25.9

# release 2.2's clock power goal (design review X5): release 1.3's tree of 3.739 mW at 115 MHz is
# 4.55 mW at 140 MHz over the same cycles, and the lane weight registers that now clock at every lane
# input (about +0.07 mW) and the branch wire of the designed distribution (about +0.05 mW) take it
# to 4.7 mW
[[goal]]
figure = "clock_power_mw"
max = 4.7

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
