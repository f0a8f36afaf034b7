{
  "top": "eq_engine",
  "files": [
    "rtl/ep_pkg.sv",
    "rtl/eq_pkg.sv",
    "rtl/xform_pkg.sv",
    "rtl/cavity.sv",
    "rtl/cfg.sv",
    "rtl/clock_gate.sv",
    "rtl/divider.sv",
    "rtl/ep_scalar.sv",
    "rtl/ep_solve.sv",
    "rtl/mm.sv",
    "rtl/mult_partial.sv",
    "rtl/pam_dimension.sv",
    "rtl/radix_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/sched.sv",
    "rtl/sram_256x128.sv",
    "rtl/xform_cmul.sv",
    "rtl/xform_pair.sv",
    "rtl/xform_seq.sv",
    "rtl/xform_twiddle.sv",
    "rtl/xform.sv",
    "rtl/eq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "monrovia_eq_tb",
    "files": [
      "rtl/secded_pkg.sv",
      "rtl/axis_skid.sv",
      "rtl/axis_out_skid.sv",
      "rtl/sync_2ff.sv",
      "rtl/secded_encode.sv",
      "rtl/secded_decode.sv",
      "rtl/sram_2048x39.sv",
      "rtl/combiner.sv",
      "rtl/dispatch.sv",
      "rtl/prior_store.sv",
      "rtl/llr_merge.sv",
      "rtl/regs.sv",
      "rtl/engine_spine.sv",
      "rtl/tone_input.sv",
      "rtl/monrovia_eq.sv",
      "tb/monrovia_eq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_engine0",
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
    ],
    "data": [
      "tb/vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_engine/config.mk",
    "sdc": [
      "constraints/eq_engine_func.sdc"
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
