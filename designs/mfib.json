{
  "top": "mfib",
  "files": [
    "rtl/mfib_pkg.sv",
    "rtl/mfib.sv",
    "rtl/mfib_clock_gate.sv",
    "rtl/mfib_request.sv",
    "rtl/mfib_reset.sv",
    "rtl/mfib_result.sv",
    "rtl/mfib_sensor_if.sv",
    "rtl/mfib_sram_256x128.sv",
    "rtl/mfib_sram_256x64.sv",
    "rtl/mfib_sram_64x256.sv",
    "rtl/mfib_sync.sv",
    "rtl/mfib_tag_shift.sv",
    "rtl/mfib_trie.sv",
    "rtl/mfib_update.sv",
    "rtl/mfib_update_apb.sv",
    "rtl/mfib_update_core.sv",
    "rtl/mfib_update_snapshot.sv",
    "rtl/mfib_way.sv",
    "rtl/mfib_way_bank.sv",
    "rtl/mfib_way_channel.sv",
    "rtl/mfib_way_hash.sv",
    "rtl/mfib_way_merge.sv",
    "rtl/mfib_way_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sens_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "mfib_tb",
    "files": [
      "tb/mfib_model.sv",
      "tb/mfib_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=updates +seed=2",
      "+test=trie",
      "+test=parity",
      "+test=priority",
      "+test=early",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=sensor",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mfib_model.sv",
  "macros": [
    "mfib_way",
    "fakeram_256x64",
    "fakeram7_64x256",
    "tvsense",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mfib_io.sdc",
      "constraints/mfib_func.sdc",
      "constraints/mfib_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
