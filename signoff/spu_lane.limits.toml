# Lane partition: limits from the Bimini-SPU specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the lane estimate of 24,000 cells
cells = 48000

[limits]
# the 2% static drop per rail is shared equally by the lane and the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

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

# outline fixed at RTL freeze: 132.462 x 88.290 um, from 44% utilization of the base netlist
[[goal]]
figure = "die_area_um2"
max = 11696
