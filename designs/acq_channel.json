{
  "top": "acq_channel",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_512x64.sv",
    "rtl/channel/carrier_nco.sv",
    "rtl/channel/channel_ctrl.sv",
    "rtl/channel/code_delay.sv",
    "rtl/channel/code_gen.sv",
    "rtl/channel/code_nco.sv",
    "rtl/channel/correlator_bank.sv",
    "rtl/channel/fft32.sv",
    "rtl/channel/grid_accum.sv",
    "rtl/channel/pingpong_ctrl.sv",
    "rtl/channel/acq_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wareham_acq_tb",
    "files": [
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/sram_64x64.sv",
      "rtl/lib/test_clock_mux.sv",
      "rtl/lib/clock_mux.sv",
      "rtl/lib/reset_sync.sv",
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
      "rtl/top/wareham_acq.sv",
      "tb/wareham_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=registers",
      "+test=capture",
      "+test=workload",
      "+test=clock_switch",
      "+test=noise",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_channel.tcl",
    "sdc": [
      "constraints/acq_channel_func_hi.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
