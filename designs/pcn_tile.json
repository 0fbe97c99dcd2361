{
  "top": "pcn_tile",
  "files": [
    "rtl/pcn_pkg.sv",
    "rtl/pcn_clock_gate.sv",
    "rtl/pcn_probe_reg.sv",
    "rtl/pcn_stage1.sv",
    "rtl/pcn_stage2.sv",
    "rtl/pcn_select_chain.sv",
    "rtl/pcn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trace_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "trace_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcn_top_tb",
    "files": [
      "rtl/pcn_sync.sv",
      "rtl/pcn_reset_sync.sv",
      "rtl/pcn_iso_clamp.sv",
      "rtl/pcn_delay_ram.sv",
      "rtl/pcn_delay_line.sv",
      "rtl/pcn_mbist.sv",
      "rtl/pcn_lane_out.sv",
      "rtl/pcn_ahb_slave.sv",
      "rtl/pcn_regs.sv",
      "rtl/pcn_pwr_ctrl.sv",
      "rtl/pcn_cfg_engine.sv",
      "rtl/pcn_capture_ctrl.sv",
      "rtl/pcn_top.sv",
      "sim/fakeregfile_64x64.sv",
      "tb/pcn_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=update_align"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcn_tile/config.mk",
    "sdc": [
      "constraints/pcn_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
