{
  "top": "tag_bank",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_32x46.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_clean.sv",
    "rtl/bank_dir.sv",
    "rtl/bank_evict.sv",
    "rtl/bank_exec.sv",
    "rtl/bank_fill.sv",
    "rtl/bank_issue.sv",
    "rtl/bank_parity.sv",
    "rtl/bank_plru.sv",
    "rtl/bank_replay.sv",
    "rtl/bank_tagstore.sv",
    "rtl/bank_tdir.sv",
    "rtl/tag_bank.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slc_tb",
    "files": [
      "rtl/ahb_regs.sv",
      "rtl/axi_manager.sv",
      "rtl/cdc_handshake.sv",
      "rtl/clean_queue.sv",
      "rtl/core_regs.sv",
      "rtl/east_merge.sv",
      "rtl/merge_buffer.sv",
      "rtl/range_walker.sv",
      "rtl/req_port.sv",
      "rtl/reset_sync.sv",
      "rtl/router.sv",
      "rtl/rsp_fifo.sv",
      "rtl/rsp_xbar.sv",
      "rtl/slc_tag_engine.sv",
      "rtl/sram_64x256.sv",
      "rtl/sync_2ff.sv",
      "rtl/wb_buffer.sv",
      "model/slc_ref_model.sv",
      "tb/req_driver.sv",
      "tb/rsp_monitor.sv",
      "tb/clean_responder.sv",
      "tb/axi_memory.sv",
      "tb/ahb_manager.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=eviction,wb_backpressure",
      "+test=errors,fill_error_victim",
      "+test=ordering",
      "+test=walker,status_walk_end",
      "+test=reservation",
      "+test=core_reset,core_reset_short",
      "+test=fabric_reset,fabric_reset_restore,fabric_quarter_rate",
      "+test=boundary",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tag_bank/config.mk",
    "sdc": [
      "constraints/tag_bank.sdc",
      "constraints/tag_bank_budget.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Untethered lowRISC, Memory Mapped IO and TileLink/AXI"
    ]
  }
}
