# Balustrade-VRF top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.3
clock_slew_ps = 60

[timing]
max_slew_ns = 0.1

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.04]

# port budgets: the outside's share of the cycle
[[timing.port]]
name = "iss*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "opd*"
modes = ["func"]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sclr_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "lds_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power]
macro_mw.fakeram7_256x32 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput of the top-level workload
[[goal]]
figure = "bench_op_interval_cycles"
max = 4.0

# outline at RTL freeze: four partitions at 56% utilization with 8 um channels fill
# 322,100 um2; the strips and margins take the rest, with room for the link wiring
[[goal]]
figure = "die_area_um2"
max = 386000
