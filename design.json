{
  "top": "bizerte_vjr",
  "files": [
    "rtl/bvjr_sync.sv",
    "rtl/bvjr_reset_sync.sv",
    "rtl/bvjr_clock_gate.sv",
    "rtl/bvjr_sram_desc.sv",
    "rtl/bvjr_rf_2p.sv",
    "rtl/bvjr_sram_policy.sv",
    "rtl/bvjr_slot_array.sv",
    "rtl/bvjr_alloc.sv",
    "rtl/bvjr_ingress.sv",
    "rtl/bvjr_dispatch.sv",
    "rtl/bvjr_verdict_in.sv",
    "rtl/bvjr_order.sv",
    "rtl/bvjr_pick.sv",
    "rtl/bvjr_credit.sv",
    "rtl/bvjr_release.sv",
    "rtl/bvjr_stats.sv",
    "rtl/bvjr_apb.sv",
    "rtl/bizerte_vjr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "bvjr_tb",
    "files": [
      "tb/bvjr_ref_model.sv",
      "tb/bvjr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_flow",
      "+test=joins",
      "+test=unexpected",
      "+test=same_word",
      "+test=backpressure,random",
      "+test=cover",
      "+test=cover_varied",
      "+test=apb",
      "+test=core_reset,reset_settings",
      "+test=apb_reset,policy_cut",
      "+test=resets,quarantine_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bvjr_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bizerte_vjr/setup.tcl",
    "sdc": [
      "constraints/bizerte_vjr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
