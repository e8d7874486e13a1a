{
  "top": "homespun_cal",
  "files": [
    "rtl/cal_capture.sv",
    "rtl/cal_clock_gate.sv",
    "rtl/cal_cordic.sv",
    "rtl/cal_correlator.sv",
    "rtl/cal_divider.sv",
    "rtl/cal_estimate.sv",
    "rtl/cal_lane.sv",
    "rtl/cal_reg_bridge.sv",
    "rtl/cal_regs.sv",
    "rtl/cal_renorm.sv",
    "rtl/cal_reset_sync.sv",
    "rtl/cal_scan_out.sv",
    "rtl/cal_sequencer.sv",
    "rtl/cal_solver.sv",
    "rtl/cal_sram_512x16.sv",
    "rtl/cal_sram_512x32.sv",
    "rtl/cal_sram_512x64.sv",
    "rtl/cal_sram_64x64.sv",
    "rtl/cal_sync.sv",
    "rtl/cal_xbar.sv",
    "rtl/homespun_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_reg",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_homespun_cal",
    "files": [
      "tb/tb_capture_source.sv",
      "tb/tb_protocol_checker.sv",
      "tb/tb_register_master.sv",
      "tb/tb_weight_sink.sv",
      "tb/tb_homespun_cal.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=framing",
      "+test=abort",
      "+test=irq_ready",
      "+test=skips",
      "+test=registers",
      "+test=words"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/homespun_cal_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/homespun_cal/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "update_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
