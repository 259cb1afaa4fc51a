{
  "top": "are_sequencer",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_clock_gate.sv",
    "rtl/are_seq_flags.sv",
    "rtl/are_seq_tags.sv",
    "rtl/are_seq_credits.sv",
    "rtl/are_seq_barrier.sv",
    "rtl/are_seq_egress.sv",
    "rtl/are_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "are_top_tb",
    "files": [
      "rtl/are_reset_sync.sv",
      "rtl/are_ram_128x64.sv",
      "rtl/are_ram_64x64.sv",
      "rtl/are_fp32_add.sv",
      "rtl/are_slice_egress.sv",
      "rtl/are_slice.sv",
      "rtl/are_link_ingress.sv",
      "rtl/are_link_egress.sv",
      "rtl/are_axi_regs.sv",
      "rtl/are_core_regs.sv",
      "rtl/are_top.sv",
      "tb/are_tb_pkg.sv",
      "tb/are_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp32_add.hex",
      "tests/cases/allreduce.hex"
    ],
    "seconds": 10,
    "instance": "dut.u_sequencer",
    "plusargs": [
      "+test=workload",
      "+test=latency,duplicates,conflict_runs,lookup_round",
      "+test=skew,hold_bound,hold_edge,drain_conflict",
      "+test=late,crossed_lines,drain_gap,drain_burst,credit_forward",
      "+test=gaps,full_loads",
      "+test=collide",
      "+test=barrier,credit_age,epoch_credit,epoch_barrier,ready_credit",
      "+test=drops,paired,owed_result,owed_scan,owed_copy,owed_pause",
      "+test=core_reset,epoch_live",
      "+test=reg_reset",
      "+test=special,egress_grant",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/are_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/are_sequencer.func.sdc"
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
