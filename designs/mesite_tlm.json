{
  "top": "mesite_tlm",
  "files": [
    "rtl/tlm_pkg.sv",
    "rtl/mesite_tlm.sv",
    "rtl/tlm_clock_gate.sv",
    "rtl/tlm_counter_bank.sv",
    "rtl/tlm_crossbar.sv",
    "rtl/tlm_egress.sv",
    "rtl/tlm_event_lane.sv",
    "rtl/tlm_export.sv",
    "rtl/tlm_histogram.sv",
    "rtl/tlm_link_status.sv",
    "rtl/tlm_mgmt.sv",
    "rtl/tlm_reset_sync.sv",
    "rtl/tlm_rf128x64_ram.sv",
    "rtl/tlm_rf64x64_ram.sv",
    "rtl/tlm_sample_lane.sv",
    "rtl/tlm_snapshot_store.sv",
    "rtl/tlm_sp256x64_ram.sv",
    "rtl/tlm_status.sv",
    "rtl/tlm_sync.sv",
    "rtl/tlm_timestamp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ts_clk",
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
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mesite_tlm_tb",
    "files": [
      "tb/tlm_ref_model.sv",
      "tb/mesite_tlm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overflow",
      "+test=snapshot",
      "+test=clear",
      "+test=link_status",
      "+test=core_reset",
      "+test=ts_reset",
      "+test=test_mode",
      "+test=management"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tlm_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
