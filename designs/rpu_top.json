{
  "top": "rpu_top",
  "files": [
    "rtl/rpu_pkg.sv",
    "rtl/rpu_reset_pipe.sv",
    "rtl/rpu_decoder.sv",
    "rtl/rpu_scoreboard.sv",
    "rtl/rpu_completion_port.sv",
    "rtl/rpu_data_port.sv",
    "rtl/rpu_data_arbiter.sv",
    "rtl/rpu_parity_port.sv",
    "rtl/rpu_egress.sv",
    "rtl/rpu_error_collector.sv",
    "rtl/rpu_bank.sv",
    "rtl/rpu_credit_queue.sv",
    "rtl/rpu_credit_return.sv",
    "rtl/rpu_stale_queue.sv",
    "rtl/rpu_clock_gate.sv",
    "rtl/rpu_sb_pick.sv",
    "rtl/rpu_sb_queue.sv",
    "rtl/rpu_attr_ram.sv",
    "rtl/rpu_bank_data_queue.sv",
    "rtl/rpu_bank_delta_former.sv",
    "rtl/rpu_delta_ram.sv",
    "rtl/rpu_bank_coef_file.sv",
    "rtl/rpu_bank_gf_unit.sv",
    "rtl/rpu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpu_tb",
    "files": [
      "tb/rpu_ref_pkg.sv",
      "tb/rpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=workload +fetch_ns=850",
      "+test=skew",
      "+test=latency",
      "+test=chains,rate",
      "+test=full",
      "+test=config",
      "+test=errors,stray,boundary",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rpu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "rpu_bank",
    "rpu_scoreboard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpu_top/setup.tcl",
    "sdc": [
      "constraints/rpu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
