{
  "top": "homespun_cal",
  "files": [
    "build/eco2/src/rtl/cal_capture.sv",
    "build/eco2/src/rtl/cal_clock_gate.sv",
    "build/eco2/src/rtl/cal_cordic.sv",
    "build/eco2/src/rtl/cal_correlator.sv",
    "build/eco2/src/rtl/cal_divider.sv",
    "build/eco2/src/rtl/cal_estimate.sv",
    "build/eco2/src/rtl/cal_lane.sv",
    "build/eco2/src/rtl/cal_reg_bridge.sv",
    "build/eco2/src/rtl/cal_regs.sv",
    "build/eco2/src/rtl/cal_renorm.sv",
    "build/eco2/src/rtl/cal_reset_sync.sv",
    "build/eco2/src/rtl/cal_scan_out.sv",
    "build/eco2/src/rtl/cal_sequencer.sv",
    "build/eco2/src/rtl/cal_solver.sv",
    "build/eco2/src/rtl/cal_sram_512x16.sv",
    "build/eco2/src/rtl/cal_sram_512x32.sv",
    "build/eco2/src/rtl/cal_sram_512x64.sv",
    "build/eco2/src/rtl/cal_sram_64x64.sv",
    "build/eco2/src/rtl/cal_sync.sv",
    "build/eco2/src/rtl/cal_xbar.sv",
    "build/eco2/src/rtl/homespun_cal.sv"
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
      "build/eco2/src/tb/tb_capture_source.sv",
      "build/eco2/src/tb/tb_protocol_checker.sv",
      "build/eco2/src/tb/tb_register_master.sv",
      "build/eco2/src/tb/tb_weight_sink.sv",
      "build/eco2/src/tb/tb_homespun_cal.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=resets +cases=build/eco2/src/tests/cases",
      "+test=framing +cases=build/eco2/src/tests/cases",
      "+test=abort +cases=build/eco2/src/tests/cases",
      "+test=irq_ready +cases=build/eco2/src/tests/cases",
      "+test=skips +cases=build/eco2/src/tests/cases",
      "+test=registers +cases=build/eco2/src/tests/cases",
      "+test=clip +cases=build/eco2/src/tests/cases",
      "+test=clip_status +cases=build/eco2/src/tests/cases",
      "+test=words +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/clip_status.rst",
  "model": "build/eco2/src/model/homespun_cal_model.py",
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
