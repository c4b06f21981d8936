{
  "top": "hos_top",
  "files": [
    "rtl/hos_pkg.sv",
    "rtl/lib/hos_clock_gate.sv",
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
    "rtl/xbar/hos_xbar.sv",
    "rtl/xbar/hos_xbar_allocator.sv",
    "rtl/xbar/hos_xbar_buffer.sv",
    "rtl/xbar/hos_xbar_output.sv",
    "rtl/top/hos_commit_buffer.sv",
    "rtl/top/hos_commit_frontend.sv",
    "rtl/top/hos_gather_buffer.sv",
    "rtl/top/hos_gather_frontend.sv",
    "rtl/top/hos_ring_counter.sv",
    "rtl/top/hos_ring_crossing.sv",
    "rtl/top/hos_ring_node.sv",
    "rtl/top/hos_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hos_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hos_top.func.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hos_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "hos_bank",
    "hos_xbar"
  ],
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
