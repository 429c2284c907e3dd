{
  "top": "wareham_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_512x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sram_64x64.sv",
    "rtl/lib/test_clock_mux.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/channel/carrier_nco.sv",
    "rtl/channel/channel_ctrl.sv",
    "rtl/channel/code_delay.sv",
    "rtl/channel/code_gen.sv",
    "rtl/channel/code_nco.sv",
    "rtl/channel/correlator_bank.sv",
    "rtl/channel/fft32.sv",
    "rtl/channel/grid_accum.sv",
    "rtl/channel/pingpong_ctrl.sv",
    "rtl/channel/acq_channel.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/bias_channel.sv",
    "rtl/top/bias_model.sv",
    "rtl/top/bias_port.sv",
    "rtl/top/bias_ctrl.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/crossing_guard.sv",
    "rtl/top/fe_capture.sv",
    "rtl/top/handoff_if.sv",
    "rtl/top/recorder_stage.sv",
    "rtl/top/recorder_pipe.sv",
    "rtl/top/replay_fanout.sv",
    "rtl/top/snapshot_ctrl.sv",
    "rtl/top/wareham_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "clk_uso",
      "period_ns": 16.292,
      "target_ns": 16.292
    },
    {
      "port": "clk_fe",
      "period_ns": 24.438,
      "target_ns": 24.438
    },
    {
      "port": "clk_trk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wareham_acq_tb",
    "files": [
      "tb/wareham_acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=capture",
      "+test=workload",
      "+test=clock_switch",
      "+test=noise",
      "+test=resets",
      "+test=collisions",
      "+test=reset_release",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "acq_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wareham_acq.tcl",
    "sdc": [
      "constraints/wareham_acq_func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
