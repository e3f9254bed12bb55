include = "signoff/vrf_simd.limits.toml"
design = "designs/vrf_simd.json"

# The timing audit of the routed partition (130,000 cells) ran past its default time-out of an
# hour beside a detailed route, so every tool gets twice the default time.
patience = 6

[files]
synth = "build/vrf_simd/1_synth.v"
odb = "build/vrf_simd/final.odb"
gds = "build/vrf_simd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrf_simd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_simd.shift.sdc"]

# Port budgets, derived from the top's in the plan ("Partition port budgets")
[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dbg_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "opd_*"
modes = ["func"]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.66]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.66]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_iss_in*"
modes = ["func"]
input_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_iss_out*"
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_rep_in*"
modes = ["func"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_rep_out*"
modes = ["func"]
output_ns = [0.0, 0.09]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_ret_out*"
modes = ["func"]
output_ns = [0.0, 0.24]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_ret_ready_in"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_ret_ready_out"
modes = ["func"]
output_ns = [0.0, 0.21]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_st_in*"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_st_out*"
modes = ["func"]
output_ns = [0.0, 0.21]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_st_ready_in"
modes = ["func"]
input_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rly_st_ready_out"
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "simd_id*"
input_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.13]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift runs at 100 MHz, and its SDC keeps the functional port delays. Each port is held
# there to the least of them.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.09]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# The top's bench runs the partition in place, so the top's memory model is needed too.
[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in, and chained by clock group and location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock divider or clock mux, so nothing in it reads test_mode; the port keeps the scan interface the same at both levels"
