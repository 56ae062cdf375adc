{
  "top": "cwd_chip",
  "files": [
    "build/eco/rtl/cwd_pkg.sv",
    "build/eco/rtl/cwd_[!p]*.sv",
    "build/eco/rtl/cwd_p[!k]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "link_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwd_chip_tb",
    "files": [
      "build/eco/tb/cwd_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_ring",
      "+test=link_errors",
      "+test=ring",
      "+test=capture",
      "+test=bist",
      "+test=convergence",
      "+test=exponent",
      "+test=control",
      "+test=block_step"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "cwd_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cwd_chip.func.sdc",
      "constraints/cwd_chip.shift.sdc",
      "constraints/cwd_chip.bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
