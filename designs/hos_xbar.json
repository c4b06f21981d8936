{
  "top": "hos_xbar",
  "files": [
    "rtl/hos_pkg.sv",
    "rtl/lib/hos_clock_gate.sv",
    "rtl/xbar/hos_xbar.sv",
    "rtl/xbar/hos_xbar_allocator.sv",
    "rtl/xbar/hos_xbar_buffer.sv",
    "rtl/xbar/hos_xbar_output.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hos_tb",
    "files": [
      "rtl/lib/hos_clock_mux.sv",
      "rtl/lib/hos_sram_64x256.sv",
      "rtl/lib/hos_sync.sv",
      "rtl/bank/hos_bank.sv",
      "rtl/bank/hos_bank_arbiter.sv",
      "rtl/bank/hos_bank_issue.sv",
      "rtl/bank/hos_bank_offers.sv",
      "rtl/bank/hos_bank_output.sv",
      "rtl/bank/hos_bank_read_queue.sv",
      "rtl/bank/hos_bank_subbank.sv",
      "rtl/bank/hos_bank_tags.sv",
      "rtl/bank/hos_bank_write_queue.sv",
      "rtl/top/hos_commit_buffer.sv",
      "rtl/top/hos_commit_frontend.sv",
      "rtl/top/hos_gather_buffer.sv",
      "rtl/top/hos_gather_frontend.sv",
      "rtl/top/hos_ring_counter.sv",
      "rtl/top/hos_ring_crossing.sv",
      "rtl/top/hos_ring_node.sv",
      "rtl/top/hos_top.sv",
      "model/hos_ref_pkg.sv",
      "tb/hos_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=warps",
      "+test=conflicts",
      "+test=stale",
      "+test=wrap",
      "+test=full",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_xbar",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hos_xbar.func.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hos_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
