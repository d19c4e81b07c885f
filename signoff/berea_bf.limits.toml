# Berea-BF, flat top level, limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "Metal5"           # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0             # crossings and asynchronous inputs, under one core period at 140 MHz

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.143              # 140 MHz speed grade (the product clock of 115 MHz is 8.695 ns)
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.26]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 0.26]

# snapshot input
[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

# beam output
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: steady cycles between the last beams of consecutive frames, input saturated
[[goal]]
figure = "bench_frame_cycles"
max = 16384

# latency: last input beat to last beam, frames at the nominal spacing, no back-pressure
[[goal]]
figure = "bench_frame_latency_cycles"
max = 16416

# outline: 52% starting utilization at 1.4:1, counted over the core less the keep-out,
# with the cell area of the release 1.4 netlist and room for its rounding to whole rows
[[goal]]
figure = "die_area_um2"
max = 3035000
