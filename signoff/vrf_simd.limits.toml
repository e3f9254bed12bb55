# Balustrade-VRF partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 58000

[limits]
ir_drop_pct = 0.7
clock_slew_ps = 60

[timing]
max_slew_ns = 0.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.04]

[power]
macro_mw.fakeram7_64x256 = 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: cells, scan flops, taps and the 16 macros at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 78300
