{
  "top": "kfec",
  "files": [
    "rtl/kfec_pkg.sv",
    "rtl/kfec_sram_256x128.sv",
    "rtl/kfec_clock_gate.sv",
    "rtl/kfec_sync.sv",
    "rtl/kfec_reset_sync.sv",
    "rtl/kfec_slice_drain.sv",
    "rtl/kfec_slice_set.sv",
    "rtl/kfec_slice.sv",
    "rtl/kfec_fmgr_coef.sv",
    "rtl/kfec_fmgr_coef_table.sv",
    "rtl/kfec_fmgr_drain.sv",
    "rtl/kfec_fmgr_egress.sv",
    "rtl/kfec_fmgr_gf_inverse.sv",
    "rtl/kfec_fmgr_group.sv",
    "rtl/kfec_fmgr_maps.sv",
    "rtl/kfec_fmgr_solver.sv",
    "rtl/kfec_fmgr.sv",
    "rtl/kfec_coefficient_path.sv",
    "rtl/kfec_config_copy.sv",
    "rtl/kfec_counters.sv",
    "rtl/kfec_distribution.sv",
    "rtl/kfec_event_path.sv",
    "rtl/kfec_gather.sv",
    "rtl/kfec_ingress.sv",
    "rtl/kfec_matrix_broadcast.sv",
    "rtl/kfec_regs.sv",
    "rtl/kfec_spine_stage.sv",
    "rtl/kfec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kfec_tb",
    "files": [
      "tb/kfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=encode",
      "+test=uncorrectable",
      "+test=backpressure",
      "+test=bubbles",
      "+test=framing",
      "+test=resets",
      "+test=reset_sweep",
      "+test=registers",
      "+test=fullrate",
      "+test=turnover",
      "+test=config_midgroup"
    ]
  },
  "spec": "doc/architecture.rst",
  "model": "model/kfec_model.py",
  "macros": [
    "fakeram_256x128",
    "kfec_slice",
    "kfec_fmgr"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/kfec_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
