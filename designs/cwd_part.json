{
  "top": "cwd_part",
  "files": [
    "rtl/cwd_pkg.sv",
    "rtl/cwd_part.sv",
    "rtl/cwd_part_in.sv",
    "rtl/cwd_part_cfg.sv",
    "rtl/cwd_part_ctrl.sv",
    "rtl/cwd_group_weight.sv",
    "rtl/cwd_halfband.sv",
    "rtl/cwd_mult.sv",
    "rtl/cwd_cancel_unit.sv",
    "rtl/cwd_cancel_mul.sv",
    "rtl/cwd_cancel_ctrl.sv",
    "rtl/cwd_cancel_err.sv",
    "rtl/cwd_mbist.sv",
    "rtl/cwd_sram_sp256x32.sv",
    "rtl/cwd_sram_dp256x32.sv",
    "rtl/cwd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cwd_part_tb",
    "files": [
      "tb/cwd_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=part_workload",
      "+test=part_reset",
      "+test=part_bist",
      "+test=part_control",
      "+test=part_exponent"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cwd_part.func.sdc",
      "constraints/cwd_part.shift.sdc",
      "constraints/cwd_part.bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partial_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
