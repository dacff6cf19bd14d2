{
  "top": "mfib_way",
  "files": [
    "rtl/mfib_pkg.sv",
    "rtl/mfib_way.sv",
    "rtl/mfib_way_bank.sv",
    "rtl/mfib_way_channel.sv",
    "rtl/mfib_way_hash.sv",
    "rtl/mfib_way_select.sv",
    "rtl/mfib_clock_gate.sv",
    "rtl/mfib_sram_256x128.sv"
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
    "port": "near_key_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mfib_tb",
    "files": [
      "rtl/mfib.sv",
      "rtl/mfib_request.sv",
      "rtl/mfib_reset.sv",
      "rtl/mfib_result.sv",
      "rtl/mfib_sensor_if.sv",
      "rtl/mfib_sram_256x64.sv",
      "rtl/mfib_sram_64x256.sv",
      "rtl/mfib_sync.sv",
      "rtl/mfib_tag_shift.sv",
      "rtl/mfib_trie.sv",
      "rtl/mfib_update.sv",
      "rtl/mfib_update_apb.sv",
      "rtl/mfib_update_core.sv",
      "rtl/mfib_update_snapshot.sv",
      "rtl/mfib_way_merge.sv",
      "tb/mfib_model.sv",
      "tb/mfib_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_way1",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mfib_way_io.sdc",
      "constraints/mfib_way_func.sdc",
      "constraints/mfib_way_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
