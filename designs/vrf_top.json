{
  "top": "vrf_top",
  "files": ["rtl/clock_divider.sv",
            "rtl/clock_gate.sv",
            "rtl/control_axi.sv",
            "rtl/debug_bridge.sv",
            "rtl/issue_stage.sv",
            "rtl/link_stage.sv",
            "rtl/operand_stage.sv",
            "rtl/reset_stages.sv",
            "rtl/return_port.sv",
            "rtl/select_chain.sv",
            "rtl/select_register.sv",
            "rtl/sgpr_file.sv",
            "rtl/simd_bank.sv",
            "rtl/simd_relay.sv",
            "rtl/simd_sequencer.sv",
            "rtl/sram_256x32.sv",
            "rtl/sram_64x256.sv",
            "rtl/store_port.sv",
            "rtl/vrf_simd.sv",
            "rtl/vrf_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "vrf_top_tb", "files": ["model/vrf_model.sv", "tb/vrf_stimulus.sv", "tb/vrf_top_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "defines": {"STAGING_ROWS": "1"},
            "plusargs": ["+test=workload", "+test=partial+partial_rate", "+test=hazards", "+test=links",
                         "+test=debug+debug_return+axi_power_up +verilator+rand+reset+2 +verilator+seed+51",
                         "+test=resets+reset_return+axi_reset+axi_power_up +verilator+rand+reset+1", "+test=scalar",
                         "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
                         "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
                         "+test=random +seed=3 +verilator+rand+reset+2 +verilator+seed+3", "+test=slots",
                         "+test=windows"]},
  "spec": "doc/interface.rst",
  "model": "model/vrf_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_256x32", "vrf_simd"],
  "platform": "asap7",
  "flow": {"config": "flow/vrf_top/config.mk", "sdc": ["constraints/vrf_top.func.sdc"]},
  "goal": {"figure": "bench_op_interval_cycles", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": ["AMD's GPU architecture GCN, a modern reading (Semiconductor Industry Observer, January 2024)"]}
}
