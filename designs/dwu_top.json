{
  "top": "dwu_top",
  "files": [
    "rtl/common/dwu_sync.sv",
    "rtl/common/dwu_clock_gate.sv",
    "rtl/part/dwu_acc_ctrl.sv",
    "rtl/part/dwu_acc_ram.sv",
    "rtl/part/dwu_act_buffer.sv",
    "rtl/part/dwu_act_input.sv",
    "rtl/part/dwu_act_ram.sv",
    "rtl/part/dwu_bf16_round.sv",
    "rtl/part/dwu_col_seq.sv",
    "rtl/part/dwu_deriv.sv",
    "rtl/part/dwu_deriv_engine.sv",
    "rtl/part/dwu_deriv_expsplit.sv",
    "rtl/part/dwu_deriv_regs.sv",
    "rtl/part/dwu_deriv_seed.sv",
    "rtl/part/dwu_deriv_split.sv",
    "rtl/part/dwu_fp32_add.sv",
    "rtl/part/dwu_fp32_ldexp.sv",
    "rtl/part/dwu_fp32_mul.sv",
    "rtl/part/dwu_lane.sv",
    "rtl/part/dwu_lane_array.sv",
    "rtl/part/dwu_part.sv",
    "rtl/top/dwu_act_broadcast.sv",
    "rtl/top/dwu_ahb_regs.sv",
    "rtl/top/dwu_cdc.sv",
    "rtl/top/dwu_drain_frame.sv",
    "rtl/top/dwu_drain_merge.sv",
    "rtl/top/dwu_grad_dist.sv",
    "rtl/top/dwu_ingress.sv",
    "rtl/top/dwu_reset_ctrl.sv",
    "rtl/top/dwu_top.sv",
    "rtl/top/dwu_test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    }
  ],
  "bench": {
    "top": "dwu_tb",
    "files": [
      "tb/dwu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gelu",
      "+test=backpressure",
      "+test=clear_mode",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=special",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=wrap",
      "+test=edges",
      "+test=repairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "dwu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dwu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_token_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
