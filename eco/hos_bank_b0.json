{
  "top": "hos_bank",
  "files": [
    "build/eco/b0/rtl/hos_pkg.sv",
    "build/eco/b0/rtl/lib/hos_clock_gate.sv",
    "build/eco/b0/rtl/lib/hos_sram_64x256.sv",
    "build/eco/b0/rtl/bank/hos_bank.sv",
    "build/eco/b0/rtl/bank/hos_bank_arbiter.sv",
    "build/eco/b0/rtl/bank/hos_bank_issue.sv",
    "build/eco/b0/rtl/bank/hos_bank_offers.sv",
    "build/eco/b0/rtl/bank/hos_bank_output.sv",
    "build/eco/b0/rtl/bank/hos_bank_read_queue.sv",
    "build/eco/b0/rtl/bank/hos_bank_subbank.sv",
    "build/eco/b0/rtl/bank/hos_bank_tags.sv",
    "build/eco/b0/rtl/bank/hos_bank_write_queue.sv"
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
      "build/eco/b0/rtl/lib/hos_clock_mux.sv",
      "build/eco/b0/rtl/lib/hos_sync.sv",
      "build/eco/b0/rtl/xbar/hos_xbar.sv",
      "build/eco/b0/rtl/xbar/hos_xbar_allocator.sv",
      "build/eco/b0/rtl/xbar/hos_xbar_buffer.sv",
      "build/eco/b0/rtl/xbar/hos_xbar_output.sv",
      "build/eco/b0/rtl/top/hos_commit_buffer.sv",
      "build/eco/b0/rtl/top/hos_commit_frontend.sv",
      "build/eco/b0/rtl/top/hos_gather_buffer.sv",
      "build/eco/b0/rtl/top/hos_gather_frontend.sv",
      "build/eco/b0/rtl/top/hos_ring_counter.sv",
      "build/eco/b0/rtl/top/hos_ring_crossing.sv",
      "build/eco/b0/rtl/top/hos_ring_node.sv",
      "build/eco/b0/rtl/top/hos_top.sv",
      "build/eco/b0/model/hos_ref_pkg.sv",
      "build/eco/b0/tb/hos_tb.sv"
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
      "+test=random +seed=2",
      "+test=arbiter"
    ],
    "instance": "dut.u_bank0",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hos_bank.func.sdc"
    ]
  },
  "spec": "build/eco/b0/doc/spec.rst",
  "model": "build/eco/b0/model/hos_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256"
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
