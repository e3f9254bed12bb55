include = "signoff/vrf_top.limits.toml"
design = "designs/vrf_top.json"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]
