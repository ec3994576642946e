{
  "top": "bsf",
  "files": [
    "rtl/bsf_clock_gate.sv",
    "rtl/bsf_sram_2048x39.sv",
    "rtl/bsf_sram_256x64.sv",
    "rtl/bsf_ingress.sv",
    "rtl/bsf_recoder.sv",
    "rtl/bsf_count.sv",
    "rtl/bsf_prefix.sv",
    "rtl/bsf_scatter.sv",
    "rtl/bsf_streamer.sv",
    "rtl/bsf_lane.sv",
    "rtl/bsf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bsf_tb",
    "files": [
      "tb/bsf_ref_pkg.sv",
      "tb/bsf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=12",
      "+test=stall +seed=3",
      "+test=limits +seed=4",
      "+test=buckets +seed=5",
      "+test=protocol +seed=6",
      "+test=reset +seed=7",
      "+test=reset +seed=17",
      "+test=cursors +seed=13",
      "+test=limits +seed=14",
      "+test=buckets +seed=15"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/bsf_ref_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bsf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
