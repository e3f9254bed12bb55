{
  "top": "vrf_simd",
  "files": ["rtl/clock_gate.sv",
           "rtl/operand_stage.sv",
           "rtl/return_port.sv",
           "rtl/select_chain.sv",
           "rtl/select_register.sv",
           "rtl/simd_bank.sv",
           "rtl/simd_relay.sv",
           "rtl/simd_sequencer.sv",
           "rtl/sram_64x256.sv",
           "rtl/store_port.sv",
           "rtl/vrf_simd.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "vrf_top_tb",
            "files": ["rtl/clock_divider.sv",
                      "rtl/control_axi.sv",
                      "rtl/debug_bridge.sv",
                      "rtl/issue_stage.sv",
                      "rtl/link_stage.sv",
                      "rtl/reset_stages.sv",
                      "rtl/sgpr_file.sv",
                      "rtl/sram_256x32.sv",
                      "rtl/vrf_top.sv",
                      "model/vrf_model.sv",
                      "tb/vrf_stimulus.sv",
                      "tb/vrf_top_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "instance": "dut.u_simd0",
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
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/vrf_simd/config.mk", "sdc": ["constraints/vrf_simd.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["AMD's GPU architecture GCN, a modern reading (Semiconductor Industry Observer, January 2024)"]}
}
