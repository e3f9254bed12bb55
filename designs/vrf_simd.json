{
  "top": "vrf_simd",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "vrf_top_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_simd0",
            "defines": {"STAGING_ROWS": "1"},
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/vrf_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/vrf_simd/config.mk", "sdc": ["constraints/vrf_simd.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["AMD's GPU architecture GCN, a modern reading (Semiconductor Industry Observer, January 2024)"]}
}
