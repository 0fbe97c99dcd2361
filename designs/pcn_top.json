{
  "top": "pcn_top",
  "files": [
    "rtl/pcn_pkg.sv",
    "rtl/pcn_clock_gate.sv",
    "rtl/pcn_sync.sv",
    "rtl/pcn_reset_sync.sv",
    "rtl/pcn_iso_clamp.sv",
    "rtl/pcn_probe_reg.sv",
    "rtl/pcn_stage1.sv",
    "rtl/pcn_stage2.sv",
    "rtl/pcn_select_chain.sv",
    "rtl/pcn_tile.sv",
    "rtl/pcn_delay_ram.sv",
    "rtl/pcn_delay_line.sv",
    "rtl/pcn_mbist.sv",
    "rtl/pcn_lane_out.sv",
    "rtl/pcn_ahb_slave.sv",
    "rtl/pcn_regs.sv",
    "rtl/pcn_pwr_ctrl.sv",
    "rtl/pcn_cfg_engine.sv",
    "rtl/pcn_capture_ctrl.sv",
    "rtl/pcn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trace_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "trace_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcn_top_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=config",
      "+test=update_align",
      "+test=power,iso_capture",
      "+test=power_faults,settle_rail_loss",
      "+test=bist",
      "+test=bist_stuck +ram_stuck_tile=5 +ram_stuck_bit=17 +ram_stuck_until_ns=20000",
      "+test=ahb",
      "+test=reset_trace",
      "+test=reset_fabric",
      "+test=reset_random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcn_model.py",
  "macros": [
    "fakeregfile_64x64",
    "pcn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcn_top/config.mk",
    "sdc": [
      "constraints/pcn_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
