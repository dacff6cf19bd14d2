{
  "top": "mfib_way",
  "files": [
    "build/eco/src/rtl/mfib_pkg.sv",
    "build/eco/src/rtl/mfib_way.sv",
    "build/eco/src/rtl/mfib_way_bank.sv",
    "build/eco/src/rtl/mfib_way_channel.sv",
    "build/eco/src/rtl/mfib_way_hash.sv",
    "build/eco/src/rtl/mfib_way_select.sv",
    "build/eco/src/rtl/mfib_clock_gate.sv",
    "build/eco/src/rtl/mfib_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/src/rtl/mfib.sv",
      "build/eco/src/rtl/mfib_request.sv",
      "build/eco/src/rtl/mfib_reset.sv",
      "build/eco/src/rtl/mfib_result.sv",
      "build/eco/src/rtl/mfib_sensor_if.sv",
      "build/eco/src/rtl/mfib_sram_256x64.sv",
      "build/eco/src/rtl/mfib_sram_64x256.sv",
      "build/eco/src/rtl/mfib_sync.sv",
      "build/eco/src/rtl/mfib_tag_shift.sv",
      "build/eco/src/rtl/mfib_trie.sv",
      "build/eco/src/rtl/mfib_update.sv",
      "build/eco/src/rtl/mfib_update_apb.sv",
      "build/eco/src/rtl/mfib_update_core.sv",
      "build/eco/src/rtl/mfib_update_snapshot.sv",
      "build/eco/src/rtl/mfib_way_merge.sv",
      "build/eco/src/tb/mfib_model.sv",
      "build/eco/src/tb/mfib_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_way1",
    "plusargs": [
      "+test=workload +period_ns=0.909",
      "+test=updates +period_ns=0.909",
      "+test=updates +seed=2 +period_ns=0.909",
      "+test=trie +period_ns=0.909",
      "+test=parity +period_ns=0.909",
      "+test=priority +period_ns=0.909",
      "+test=early +period_ns=0.909",
      "+test=core_reset +period_ns=0.909",
      "+test=apb_reset +period_ns=0.909",
      "+test=sensor +period_ns=0.909",
      "+test=random +seed=1 +period_ns=0.909",
      "+test=random +seed=2 +period_ns=0.909"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/mfib_model.sv",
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
