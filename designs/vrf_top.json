{
  "top": "vrf_top",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "vrf_top_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "defines": {"STAGING_ROWS": "2"},
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/vrf_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/vrf_top/config.mk", "sdc": ["constraints/vrf_top.func.sdc"]},
  "goal": {"figure": "bench_op_interval_cycles", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": ["AMD's GPU architecture GCN, a modern reading (Semiconductor Industry Observer, January 2024)"]}
}
