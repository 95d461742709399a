{
  "top": "nancy_dam",
  "files": [
    "rtl/nancy_dam_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/car_input.sv",
    "rtl/payload_align.sv",
    "rtl/splitter.sv",
    "rtl/payload_pipe.sv",
    "rtl/tag_lookup.sv",
    "rtl/window_check.sv",
    "rtl/counter_update.sv",
    "rtl/wr_output.sv",
    "rtl/event_queue.sv",
    "rtl/table_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/nancy_dam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "nancy_dam_tb",
    "files": [
      "model/nancy_dam_model.sv",
      "tb/nancy_dam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=malformed",
      "+test=counters",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tables",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +hclk_period_ns=2.531"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nancy_dam_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_submessages_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
