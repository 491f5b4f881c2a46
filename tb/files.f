-Irtl
-Itb
rtl/juliaca_pkg.sv
rtl/bank_check.sv
rtl/bank_decide.sv
rtl/bank_ids.sv
rtl/bank_issue.sv
rtl/bank_port.sv
rtl/bank_queue.sv
rtl/cfg_regs.sv
rtl/chi_rx_link.sv
rtl/chi_tx_link.sv
rtl/clock_gate.sv
rtl/fifo_gated.sv
rtl/juliaca.sv
rtl/line_tracker.sv
rtl/range_guard.sv
rtl/range_splitter.sv
rtl/range_tracker.sv
rtl/req_decode.sv
rtl/reset_sync.sv
rtl/result_merge.sv
rtl/ring_node.sv
rtl/rx_link_ctrl.sv
rtl/snoop_issue.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/sync_2ff.sv
rtl/tag_bank.sv
rtl/tx_link_ctrl.sv
rtl/wb_coalescer.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_64x256.sv
models/fakeram_256x128.sv
models/cells/AO22x1_ASAP7_75t_R.sv
models/cells/INVx1_ASAP7_75t_R.sv
tb/juliaca_ref.sv
tb/juliaca_tb.sv
