{
  "top": "monrovia_eq",
  "files": [
    "rtl/ep_pkg.sv",
    "rtl/eq_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/xform_pkg.sv",
    "rtl/axis_out_skid.sv",
    "rtl/axis_skid.sv",
    "rtl/cavity.sv",
    "rtl/cfg.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/dispatch.sv",
    "rtl/divider.sv",
    "rtl/engine_spine.sv",
    "rtl/ep_scalar.sv",
    "rtl/ep_solve.sv",
    "rtl/eq_engine.sv",
    "rtl/llr_merge.sv",
    "rtl/mm.sv",
    "rtl/monrovia_eq.sv",
    "rtl/mult_partial.sv",
    "rtl/pam_dimension.sv",
    "rtl/prior_store.sv",
    "rtl/radix_stage.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/sched.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_2ff.sv",
    "rtl/tone_input.sv",
    "rtl/xform.sv",
    "rtl/xform_cmul.sv",
    "rtl/xform_pair.sv",
    "rtl/xform_seq.sv",
    "rtl/xform_twiddle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monrovia_eq_tb",
    "files": [
      "tb/monrovia_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_transfer",
      "+test=backpressure",
      "+test=late_priors",
      "+test=registers",
      "+test=sizes",
      "+test=extremes",
      "+test=ecc +prior_single_word=1027 +prior_double_word=5",
      "+test=weak_channel",
      "+test=status",
      "+test=excess"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/system.py",
  "macros": [
    "eq_engine",
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/monrovia_eq/config.mk",
    "sdc": [
      "constraints/monrovia_eq_func.sdc"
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
