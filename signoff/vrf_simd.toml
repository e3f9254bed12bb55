include = "signoff/vrf_simd.limits.toml"
design = "designs/vrf_simd.json"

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

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"
