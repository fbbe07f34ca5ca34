{
  "top": "kittiwake",
  "files": [
    "rtl/kw_pkg.sv",
    "rtl/kw_sync.sv",
    "rtl/kw_pipe.sv",
    "rtl/kw_clock_gate.sv",
    "rtl/kw_sram_256x64.sv",
    "rtl/kw_sram_256x128.sv",
    "rtl/kw_regfile_32x46.sv",
    "rtl/kw_regfile_64x64.sv",
    "rtl/kw_regfile_128x64.sv",
    "rtl/kw_ingress.sv",
    "rtl/kw_pt_bank.sv",
    "rtl/kw_gather.sv",
    "rtl/kw_heap.sv",
    "rtl/kw_epoch.sv",
    "rtl/kw_migrate.sv",
    "rtl/kw_lc_bank.sv",
    "rtl/kw_config_mirror.sv",
    "rtl/kw_counter_bank.sv",
    "rtl/kw_ring_node.sv",
    "rtl/kittiwake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kittiwake_tb",
    "files": [
      "tb/kw_model.sv",
      "tb/kittiwake_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=quarantine",
      "+test=ring +ring_ns=4.001",
      "+test=hotlist",
      "+test=drain",
      "+test=linecache",
      "+test=saturate",
      "+test=epoch",
      "+test=drain_thresholds"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kw_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kittiwake.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
