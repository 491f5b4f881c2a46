{
  "top": "juliaca",
  "files": [
    "rtl/juliaca_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_check.sv",
    "rtl/bank_decide.sv",
    "rtl/bank_ids.sv",
    "rtl/bank_issue.sv",
    "rtl/bank_queue.sv",
    "rtl/tag_bank.sv",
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
    "rtl/juliaca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8696,
      "target_ns": 0.8696
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "juliaca_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/juliaca_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "tag_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/juliaca.cfg.tcl",
    "sdc": [
      "constraints/juliaca.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_probes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}