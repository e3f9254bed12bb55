include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top_bumps.toml"]
design = "designs/vrf_top.json"

# Budgets of the ports that the specification leaves to the design (plan, "vrf_top floorplan")
# The top reads the partitions flat, and the partition's timing audit alone ran past its
# default time-out of an hour beside a detailed route, so every tool gets twice the default time.
patience = 6

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ctl_rst_n"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ctl_phase"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift: every port at half the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[files]
synth = "build/vrf_top/1_synth.v"
odb = "build/vrf_top/final.odb"
gds = "build/vrf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_top.shift.sdc"]

# The routed partition's own abstract and timing views, one corner a session, with its extracted
# clock tree in every arc
[[macro]]
name = "vrf_simd"
lef = "build/vrf_simd/final.lef"
gds = "build/vrf_simd/final.gds"
lib = { slow = "build/vrf_simd/vrf_simd_slow.lib", typical = "build/vrf_simd/vrf_simd_typical.lib", fast = "build/vrf_simd/vrf_simd_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

[[allow]]
what = "unread_input"
names = ["axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]"]
reason = "the AXI4-Lite slave ignores the protection bits, as the interface specification states; the ports keep the standard signal set"
