# Top level: limits from the Bimini-SPU specification

kind = "block"
kit = "asap7"

# planned size ceiling of the top's own logic, twice its estimate of 15,000 cells
cells = 30000

[limits]
# the 2% static drop per rail is shared equally by the lane and the top
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# configuration ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input streams from the DMA fabric
[[timing.port]]
name = "s*_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# output streams to the DMA fabric
[[timing.port]]
name = "m*_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# configuration ring, input side and its ready
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# configuration ring, output side
[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained rate of the slowest lane on uniform keys
[[goal]]
figure = "bench_lane_tuples_per_cycle"
min = 3.0

# outline fixed at RTL freeze: 750.870 x 257.850 um bounding box, less the northeast notch
[[goal]]
figure = "die_area_um2"
max = 193613
