{
  "top": "loden_spmv",
  "files": [
    "rtl/spmv_pkg.sv",
    "rtl/spmv_clock_gate.sv",
    "rtl/spmv_cdc_sync.sv",
    "rtl/spmv_cdc_reset.sv",
    "rtl/spmv_sram_bank.sv",
    "rtl/spmv_stream_in.sv",
    "rtl/spmv_unpack.sv",
    "rtl/spmv_xstore.sv",
    "rtl/spmv_gather.sv",
    "rtl/spmv_lane.sv",
    "rtl/spmv_reduce.sv",
    "rtl/spmv_round.sv",
    "rtl/spmv_stream_out.sv",
    "rtl/spmv_counters.sv",
    "rtl/spmv_regs.sv",
    "rtl/loden_spmv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 1.667,
      "target_ns": 1.667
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
      "sync": true
    }
  ],
  "bench": {
    "top": "loden_spmv_tb",
    "files": [
      "tb/loden_spmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=banded_workload",
      "+test=random_columns",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=malformed",
      "+test=arith",
      "+test=review",
      "+test=resets",
      "+test=resets +seed=3",
      "+test=crossings",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "banded_throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Measurement and analysis of memory conflicts on vector multiprocessors"
    ]
  }
}
