{
  "top": "tag_bank",
  "files": [
    "rtl/juliaca_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_check.sv",
    "rtl/bank_decide.sv",
    "rtl/bank_ids.sv",
    "rtl/bank_issue.sv",
    "rtl/bank_queue.sv",
    "rtl/tag_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8696,
      "target_ns": 0.8696
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "juliaca_tb",
    "files": [
      "rtl/bank_port.sv",
      "rtl/cfg_regs.sv",
      "rtl/chi_rx_link.sv",
      "rtl/chi_tx_link.sv",
      "rtl/fifo_gated.sv",
      "rtl/line_tracker.sv",
      "rtl/range_guard.sv",
      "rtl/range_splitter.sv",
      "rtl/range_tracker.sv",
      "rtl/req_decode.sv",
      "rtl/reset_sync.sv",
      "rtl/result_merge.sv",
      "rtl/ring_node.sv",
      "rtl/rx_link_ctrl.sv",
      "rtl/snoop_issue.sv",
      "rtl/sram_64x256.sv",
      "rtl/sync_2ff.sv",
      "rtl/tx_link_ctrl.sv",
      "rtl/wb_coalescer.sv",
      "rtl/juliaca.sv",
      "tb/juliaca_ref.sv",
      "tb/juliaca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=mesh_reset",
      "+test=ring_reset +then=range_late_entry",
      "+test=ranges4 +then=range_mark",
      "+test=credits +then=ecc_codes",
      "+test=ecc",
      "+test=dr_data",
      "+test=dr_order +then=victim_order",
      "+test=hazards",
      "+test=retry_credit",
      "+test=retry_rounds +then=retry_bank"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/juliaca_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tag_bank.cfg.tcl",
    "sdc": [
      "constraints/tag_bank.sdc"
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