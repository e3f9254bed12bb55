include = "signoff/vrf_top.limits.toml"
design = "designs/vrf_top.json"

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

[[macro]]
name = "vrf_simd"
lef = "build/vrf_top/views/vrf_simd.lef"
lib = { slow = "build/vrf_top/views/vrf_simd_slow.lib", typical = "build/vrf_top/views/vrf_simd_typical.lib", fast = "build/vrf_top/views/vrf_simd_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"
