module juliaca
  import juliaca_pkg::*;
(
  // west
  input  logic                  rxlinkactivereq,
  output logic                  rxlinkactiveack,
  input  logic                  rxreq_flitv,
  input  logic [REQ_FLIT_W-1:0] rxreq_flit,
  output logic                  rxreq_lcrdv,
  input  logic                  rxrsp_flitv,
  input  logic [RSP_FLIT_W-1:0] rxrsp_flit,
  output logic                  rxrsp_lcrdv,
  input  logic                  rxdat_flitv,
  input  logic [DAT_FLIT_W-1:0] rxdat_flit,
  output logic                  rxdat_lcrdv,

  // east
  output logic                  txlinkactivereq,
  input  logic                  txlinkactiveack,
  output logic                  tagres_valid,
  output logic [TAGRES_W-1:0]   tagres_data,
  output logic                  txsnp_flitv,
  output logic [SNP_FLIT_W-1:0] txsnp_flit,
  input  logic                  txsnp_lcrdv,
  output logic                  txreq_flitv,
  output logic [REQ_FLIT_W-1:0] txreq_flit,
  input  logic                  txreq_lcrdv,
  output logic                  txdat_flitv,
  output logic [DAT_FLIT_W-1:0] txdat_flit,
  input  logic                  txdat_lcrdv,

  // north
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic [5:0]            strap_hn_id,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [23:0]           scan_in,
  output logic [23:0]           scan_out
);

  localparam int WEST_REQ_W = 1 + 42 + 7 + 12 + 7;

  // resets
  logic mesh_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_mesh_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (mesh_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_domain_rst_n)
  );

  // bank pins
  logic                     bank_req_valid [BANKS];
  logic                     bank_req_probe [BANKS];
  logic                     bank_req_empty [BANKS];
  logic                     bank_req_last [BANKS];
  logic [1:0]               bank_req_range [BANKS];
  logic [6:0]               bank_req_opcode [BANKS];
  logic                     bank_req_noretry [BANKS];
  logic [6:0]               bank_req_srcid [BANKS];
  logic [11:0]              bank_req_txnid [BANKS];
  logic [3:0]               bank_req_seq [BANKS];
  logic [SET_W-1:0]         bank_req_set [BANKS];
  logic [TAG_W-1:0]         bank_req_tag [BANKS];
  logic                     bank_req_credit [BANKS];
  logic [TRK_PER_BANK-1:0]  trk_free [BANKS];
  logic [LINE_PER_BANK-1:0] line_free [BANKS];
  logic                     inj_arm [BANKS];
  logic [3:0]               inj_way;
  logic [5:0]               inj_bit0;
  logic [5:0]               inj_bit1;
  logic                     inj_double;
  logic                     inj_fired [BANKS];
  logic [BANKS-1:0]         bank_init_done;
  logic                     res_valid [BANKS];
  logic                     res_request [BANKS];
  logic [3:0]               res_seq [BANKS];
  logic [TAGRES_W-1:0]      res_tagres [BANKS];
  logic [1:0]               res_probe_range [BANKS];
  logic                     res_probe_last [BANKS];
  logic                     res_trk0_valid [BANKS];
  logic [2:0]               res_trk0_id [BANKS];
  logic [SET_W-1:0]         res_trk0_set [BANKS];
  logic [TAG_W-1:0]         res_trk0_tag [BANKS];
  logic [4:0]               res_trk0_snoops [BANKS];
  logic                     res_trk0_compack [BANKS];
  logic                     res_trk0_wait [BANKS];
  logic                     res_trk0_line_valid [BANKS];
  logic [3:0]               res_trk0_line [BANKS];
  logic                     res_trk0_victim [BANKS];
  logic                     res_trk1_valid [BANKS];
  logic [2:0]               res_trk1_id [BANKS];
  logic [SET_W-1:0]         res_trk1_set [BANKS];
  logic [TAG_W-1:0]         res_trk1_tag [BANKS];
  logic [4:0]               res_trk1_snoops [BANKS];
  logic                     res_trk1_line_valid [BANKS];
  logic [3:0]               res_trk1_line [BANKS];
  logic                     res_line_valid [BANKS];
  logic [3:0]               res_line_id [BANKS];
  logic [SET_W-1:0]         res_line_set [BANKS];
  logic [TAG_W-1:0]         res_line_tag [BANKS];
  logic                     wb_valid [BANKS];
  logic [TAGRES_W-1:0]      wb_tagres [BANKS];
  logic                     wb_ready [BANKS];
  logic                     snp_valid [BANKS];
  logic [4:0]               snp_opcode [BANKS];
  logic [SET_W-1:0]         snp_set [BANKS];
  logic [TAG_W-1:0]         snp_tag [BANKS];
  logic [RNF-1:0]           snp_targets [BANKS];
  logic [2:0]               snp_trk [BANKS];
  logic                     snp_line_valid [BANKS];
  logic [3:0]               snp_line [BANKS];
  logic                     snp_ready [BANKS];
  logic                     err_valid [BANKS];
  logic                     err_uncorrectable [BANKS];
  logic [3:0]               err_corrected [BANKS];
  logic [SET_W-1:0]         err_set [BANKS];
  logic [3:0]               err_way [BANKS];

  logic init_done;

  assign init_done = &bank_init_done;

  // receive links
  logic                  rx_grant_enable;
  logic                  rx_run;
  logic                  req_credits_idle;
  logic                  rsp_credits_idle;
  logic                  dat_credits_idle;
  logic                  link_valid;
  logic [WEST_REQ_W-1:0] link_request;
  logic                  link_ready;
  logic                  rsp_valid;
  logic [RSP_FLIT_W-1:0] rsp_flit;
  logic                  dat_valid;
  logic [DAT_FLIT_W-1:0] dat_flit;

  rx_link_ctrl u_rx_link_ctrl (
    .clk              (clk),
    .rst_n            (mesh_rst_n),
    .linkactivereq    (rxlinkactivereq),
    .linkactiveack    (rxlinkactiveack),
    .init_done        (init_done),
    .req_credits_idle (req_credits_idle),
    .rsp_credits_idle (rsp_credits_idle),
    .dat_credits_idle (dat_credits_idle),
    .grant_enable     (rx_grant_enable),
    .run              (rx_run)
  );

  // only the request fields that the block uses are captured
  chi_rx_link #(
    .FLIT_W    (WEST_REQ_W),
    .CREDITS   (RXREQ_CREDITS),
    .DEPTH     (RXREQ_CREDITS),
    .OPCODE_LO (19),
    .OPCODE_W  (REQ_OPCODE_W)
  ) u_rxreq (
    .clk          (clk),
    .rst_n        (mesh_rst_n),
    .scan_en      (scan_en),
    .flitv        (rxreq_flitv),
    .flit         ({rxreq_flit[REQ_ALLOWRETRY_LO],
                    rxreq_flit[REQ_ADDR_LO + 6 +: 42],
                    rxreq_flit[REQ_OPCODE_LO +: REQ_OPCODE_W],
                    rxreq_flit[REQ_TXNID_LO +: REQ_TXNID_W],
                    rxreq_flit[REQ_SRCID_LO +: REQ_SRCID_W]}),
    .lcrdv        (rxreq_lcrdv),
    .grant_enable (rx_grant_enable),
    .credits_idle (req_credits_idle),
    .out_valid    (link_valid),
    .out_flit     (link_request),
    .out_ready    (link_ready)
  );

  chi_rx_link #(
    .FLIT_W    (RSP_FLIT_W),
    .CREDITS   (RXRSP_CREDITS),
    .DEPTH     (0),
    .OPCODE_LO (RSP_OPCODE_LO),
    .OPCODE_W  (RSP_OPCODE_W)
  ) u_rxrsp (
    .clk          (clk),
    .rst_n        (mesh_rst_n),
    .scan_en      (scan_en),
    .flitv        (rxrsp_flitv),
    .flit         (rxrsp_flit),
    .lcrdv        (rxrsp_lcrdv),
    .grant_enable (rx_grant_enable),
    .credits_idle (rsp_credits_idle),
    .out_valid    (rsp_valid),
    .out_flit     (rsp_flit),
    .out_ready    (1'b1)
  );

  chi_rx_link #(
    .FLIT_W    (DAT_FLIT_W),
    .CREDITS   (RXDAT_CREDITS),
    .DEPTH     (0),
    .OPCODE_LO (DAT_OPCODE_LO),
    .OPCODE_W  (DAT_OPCODE_W)
  ) u_rxdat (
    .clk          (clk),
    .rst_n        (mesh_rst_n),
    .scan_en      (scan_en),
    .flitv        (rxdat_flitv),
    .flit         (rxdat_flit),
    .lcrdv        (rxdat_lcrdv),
    .grant_enable (rx_grant_enable),
    .credits_idle (dat_credits_idle),
    .out_valid    (dat_valid),
    .out_flit     (dat_flit),
    .out_ready    (1'b1)
  );

  // decode and guard
  logic        reentry_valid;
  logic [6:0]  reentry_srcid;
  logic [11:0] reentry_txnid;
  logic [6:0]  reentry_opcode;
  logic [41:0] reentry_line;
  logic        reentry_taken;
  logic        cand_reentry;
  logic [41:0] cand_line;
  logic        cand_alloc;
  logic        cand_noretry;
  logic        guard_hold;
  logic        guard_retry;
  logic [3:0]  guard_range_mask;
  logic        guard_line_hold;
  logic        guard_held_hold;
  logic        guard_woken;
  logic        guard_held_woken;
  logic        guard_reserved;
  logic [3:0]  bank_space;
  logic        req_retired;
  logic [3:0]  retired_seq;
  logic        retired_bounce;
  logic        reentry_keep;
  logic        dec_valid;
  logic        dec_pass;
  logic        dec_hold;
  logic        dec_retry;
  logic [3:0]  dec_bank_pass;
  logic        dec_reentry;
  logic [6:0]  dec_srcid;
  logic [11:0] dec_txnid;
  logic [6:0]  dec_opcode;
  logic [41:0] dec_line;
  logic [3:0]  dec_seq;
  logic [3:0]  dec_range_mask;
  logic        dec_line_hold;
  logic        dec_held_hold;
  logic        dec_woken;
  logic        dec_held_woken;
  logic        dec_noretry;
  logic        dec_reserved;
  logic        dec_keep;
  logic        dec_credit_return;

  req_decode u_req_decode (
    .clk              (clk),
    .rst_n            (mesh_rst_n),
    .link_valid       (link_valid),
    .link_srcid       (link_request[6:0]),
    .link_txnid       (link_request[18:7]),
    .link_opcode      (link_request[25:19]),
    .link_line        (link_request[67:26]),
    .link_allow_retry (link_request[68]),
    .link_ready       (link_ready),
    .reentry_valid    (reentry_valid),
    .reentry_srcid    (reentry_srcid),
    .reentry_txnid    (reentry_txnid),
    .reentry_opcode   (reentry_opcode),
    .reentry_line     (reentry_line),
    .reentry_keep     (reentry_keep),
    .reentry_taken    (reentry_taken),
    .cand_reentry     (cand_reentry),
    .cand_line        (cand_line),
    .cand_alloc       (cand_alloc),
    .cand_noretry     (cand_noretry),
    .guard_hold       (guard_hold),
    .guard_retry      (guard_retry),
    .guard_range_mask (guard_range_mask),
    .guard_line_hold  (guard_line_hold),
    .guard_held_hold  (guard_held_hold),
    .guard_woken      (guard_woken),
    .guard_held_woken (guard_held_woken),
    .guard_reserved   (guard_reserved),
    .bank_space       (bank_space),
    .req_retired      (req_retired),
    .retired_seq      (retired_seq),
    .dec_valid        (dec_valid),
    .dec_pass         (dec_pass),
    .dec_hold         (dec_hold),
    .dec_retry        (dec_retry),
    .dec_bank_pass    (dec_bank_pass),
    .dec_reentry      (dec_reentry),
    .dec_srcid        (dec_srcid),
    .dec_txnid        (dec_txnid),
    .dec_opcode       (dec_opcode),
    .dec_line         (dec_line),
    .dec_seq          (dec_seq),
    .dec_range_mask   (dec_range_mask),
    .dec_line_hold    (dec_line_hold),
    .dec_held_hold    (dec_held_hold),
    .dec_woken        (dec_woken),
    .dec_held_woken   (dec_held_woken),
    .dec_noretry      (dec_noretry),
    .dec_reserved     (dec_reserved),
    .dec_keep         (dec_keep),
    .dec_credit_return (dec_credit_return)
  );

  logic                trk_valid [TRK_ENTRIES];
  logic [SET_W-1:0]    trk_set [TRK_ENTRIES];
  logic [TAG_W-1:0]    trk_tag [TRK_ENTRIES];
  logic                trk_compack [TRK_ENTRIES];
  logic                trk_snooping [TRK_ENTRIES];
  logic                done_valid;
  logic [4:0]          done_entry;
  logic                done_take;
  logic                line_valid [LINES];
  logic [SET_W-1:0]    line_set [LINES];
  logic [TAG_W-1:0]    line_tag [LINES];
  logic [41:0]         range_base [RANGES];
  logic [41:0]         range_limit [RANGES];
  logic [1:0]          range_op [RANGES];
  logic [RANGES-1:0]   range_start;
  logic [RANGES-1:0]   range_active;
  logic [RANGES-1:0]   range_done;
  logic [31:0]         range_progress [RANGES];
  logic                retry_valid;
  logic [3:0]          retry_seq;
  logic [TAGRES_W-1:0] retry_tagres;
  logic                credit_valid;
  logic [6:0]          credit_srcid;
  logic                credit_busy;
  logic [3:0]          held_count;
  logic [3:0]          reserved_count;
  logic [7:0]          owed_total;
  logic [1:0]          requester_errors;

  range_guard u_range_guard (
    .clk              (clk),
    .rst_n            (mesh_rst_n),
    .scan_en          (scan_en),
    .cand_reentry     (cand_reentry),
    .cand_line        (cand_line),
    .cand_alloc       (cand_alloc),
    .cand_noretry     (cand_noretry),
    .guard_hold       (guard_hold),
    .guard_retry      (guard_retry),
    .guard_range_mask (guard_range_mask),
    .guard_line_hold  (guard_line_hold),
    .guard_held_hold  (guard_held_hold),
    .guard_woken      (guard_woken),
    .guard_held_woken (guard_held_woken),
    .guard_reserved   (guard_reserved),
    .dec_valid        (dec_valid),
    .dec_hold         (dec_hold),
    .dec_retry        (dec_retry),
    .dec_reentry      (dec_reentry),
    .dec_srcid        (dec_srcid),
    .dec_txnid        (dec_txnid),
    .dec_opcode       (dec_opcode),
    .dec_line         (dec_line),
    .dec_seq          (dec_seq),
    .dec_range_mask   (dec_range_mask),
    .dec_line_hold    (dec_line_hold),
    .dec_held_hold    (dec_held_hold),
    .dec_woken        (dec_woken),
    .dec_held_woken   (dec_held_woken),
    .dec_noretry      (dec_noretry),
    .dec_reserved     (dec_reserved),
    .dec_keep         (dec_keep),
    .dec_credit_return (dec_credit_return),
    .reentry_valid    (reentry_valid),
    .reentry_srcid    (reentry_srcid),
    .reentry_txnid    (reentry_txnid),
    .reentry_opcode   (reentry_opcode),
    .reentry_line     (reentry_line),
    .reentry_keep     (reentry_keep),
    .reentry_taken    (reentry_taken),
    .trk_valid        (trk_valid),
    .trk_set          (trk_set),
    .trk_tag          (trk_tag),
    .line_valid       (line_valid),
    .line_set         (line_set),
    .line_tag         (line_tag),
    .trk_free         (trk_free),
    .line_free        (line_free),
    .range_base       (range_base),
    .range_limit      (range_limit),
    .range_start      (range_start),
    .range_active     (range_active),
    .retry_valid      (retry_valid),
    .retry_seq        (retry_seq),
    .retry_tagres     (retry_tagres),
    .tagres_valid     (tagres_valid),
    .tagres_kind      (tagres_data[TR_KIND_LO +: 4]),
    .tagres_srcid     (tagres_data[TR_SRCID_LO +: 7]),
    .req_retired      (req_retired),
    .retired_seq      (retired_seq),
    .retired_bounce   (retired_bounce),
    .credit_valid     (credit_valid),
    .credit_srcid     (credit_srcid),
    .credit_busy      (credit_busy),
    .held_count       (held_count),
    .reserved_count   (reserved_count),
    .owed_total       (owed_total),
    .requester_errors (requester_errors)
  );

  // range splitter and bank ports
  logic [3:0]  probe_space;
  logic        probe_push;
  logic [3:0]  probe_empty;
  logic        probe_last;
  logic [1:0]  probe_range;
  logic [6:0]  probe_opcode;
  logic [7:0]  probe_set;
  logic [25:0] probe_tag;

  range_splitter u_range_splitter (
    .clk            (clk),
    .rst_n          (mesh_rst_n),
    .scan_en        (scan_en),
    .strap_hn_id    (strap_hn_id),
    .range_start    (range_start),
    .range_op       (range_op),
    .range_base     (range_base),
    .range_limit    (range_limit),
    .dec_pass_valid (dec_valid && dec_pass),
    .dec_seq        (dec_seq),
    .res_valid      (res_valid),
    .res_request    (res_request),
    .res_seq        (res_seq),
    .probe_space    (probe_space),
    .probe_push     (probe_push),
    .probe_empty    (probe_empty),
    .probe_last     (probe_last),
    .probe_range    (probe_range),
    .probe_opcode   (probe_opcode),
    .probe_set      (probe_set),
    .probe_tag      (probe_tag)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    bank_port u_bank_port (
      .clk          (clk),
      .rst_n        (mesh_rst_n),
      .scan_en      (scan_en),
      .dec_valid    (dec_bank_pass[b]),
      .dec_opcode   (dec_opcode),
      .dec_noretry  (dec_keep),
      .dec_srcid    (dec_srcid),
      .dec_txnid    (dec_txnid),
      .dec_seq      (dec_seq),
      .dec_set      (dec_line[15:8]),
      .dec_tag      (dec_line[41:16]),
      .req_space    (bank_space[b]),
      .probe_push   (probe_push),
      .probe_empty  (probe_empty[b]),
      .probe_last   (probe_last),
      .probe_range  (probe_range),
      .probe_opcode (probe_opcode),
      .probe_set    (probe_set),
      .probe_tag    (probe_tag),
      .probe_space  (probe_space[b]),
      .req_valid    (bank_req_valid[b]),
      .req_probe    (bank_req_probe[b]),
      .req_empty    (bank_req_empty[b]),
      .req_last     (bank_req_last[b]),
      .req_range    (bank_req_range[b]),
      .req_opcode   (bank_req_opcode[b]),
      .req_noretry  (bank_req_noretry[b]),
      .req_srcid    (bank_req_srcid[b]),
      .req_txnid    (bank_req_txnid[b]),
      .req_seq      (bank_req_seq[b]),
      .req_set      (bank_req_set[b]),
      .req_tag      (bank_req_tag[b]),
      .req_credit   (bank_req_credit[b])
    );

  end

  // banks, chains 4k to 4k+3 on bank k
  tag_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (mesh_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .bank_id             (2'd0),
    .req_valid           (bank_req_valid[0]),
    .req_probe           (bank_req_probe[0]),
    .req_empty           (bank_req_empty[0]),
    .req_last            (bank_req_last[0]),
    .req_range           (bank_req_range[0]),
    .req_opcode          (bank_req_opcode[0]),
    .req_noretry         (bank_req_noretry[0]),
    .req_srcid           (bank_req_srcid[0]),
    .req_txnid           (bank_req_txnid[0]),
    .req_seq             (bank_req_seq[0]),
    .req_set             (bank_req_set[0]),
    .req_tag             (bank_req_tag[0]),
    .req_credit          (bank_req_credit[0]),
    .trk_free            (trk_free[0]),
    .line_free           (line_free[0]),
    .inj_arm             (inj_arm[0]),
    .inj_way             (inj_way),
    .inj_bit0            (inj_bit0),
    .inj_bit1            (inj_bit1),
    .inj_double          (inj_double),
    .inj_fired           (inj_fired[0]),
    .init_done           (bank_init_done[0]),
    .res_valid           (res_valid[0]),
    .res_request         (res_request[0]),
    .res_seq             (res_seq[0]),
    .res_tagres          (res_tagres[0]),
    .res_probe_range     (res_probe_range[0]),
    .res_probe_last      (res_probe_last[0]),
    .res_trk0_valid      (res_trk0_valid[0]),
    .res_trk0_id         (res_trk0_id[0]),
    .res_trk0_set        (res_trk0_set[0]),
    .res_trk0_tag        (res_trk0_tag[0]),
    .res_trk0_snoops     (res_trk0_snoops[0]),
    .res_trk0_compack    (res_trk0_compack[0]),
    .res_trk0_wait       (res_trk0_wait[0]),
    .res_trk0_line_valid (res_trk0_line_valid[0]),
    .res_trk0_line       (res_trk0_line[0]),
    .res_trk0_victim     (res_trk0_victim[0]),
    .res_trk1_valid      (res_trk1_valid[0]),
    .res_trk1_id         (res_trk1_id[0]),
    .res_trk1_set        (res_trk1_set[0]),
    .res_trk1_tag        (res_trk1_tag[0]),
    .res_trk1_snoops     (res_trk1_snoops[0]),
    .res_trk1_line_valid (res_trk1_line_valid[0]),
    .res_trk1_line       (res_trk1_line[0]),
    .res_line_valid      (res_line_valid[0]),
    .res_line_id         (res_line_id[0]),
    .res_line_set        (res_line_set[0]),
    .res_line_tag        (res_line_tag[0]),
    .wb_valid            (wb_valid[0]),
    .wb_tagres           (wb_tagres[0]),
    .wb_ready            (wb_ready[0]),
    .snp_valid           (snp_valid[0]),
    .snp_opcode          (snp_opcode[0]),
    .snp_set             (snp_set[0]),
    .snp_tag             (snp_tag[0]),
    .snp_targets         (snp_targets[0]),
    .snp_trk             (snp_trk[0]),
    .snp_line_valid      (snp_line_valid[0]),
    .snp_line            (snp_line[0]),
    .snp_ready           (snp_ready[0]),
    .err_valid           (err_valid[0]),
    .err_uncorrectable   (err_uncorrectable[0]),
    .err_corrected       (err_corrected[0]),
    .err_set             (err_set[0]),
    .err_way             (err_way[0])
  );

  tag_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (mesh_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .bank_id             (2'd1),
    .req_valid           (bank_req_valid[1]),
    .req_probe           (bank_req_probe[1]),
    .req_empty           (bank_req_empty[1]),
    .req_last            (bank_req_last[1]),
    .req_range           (bank_req_range[1]),
    .req_opcode          (bank_req_opcode[1]),
    .req_noretry         (bank_req_noretry[1]),
    .req_srcid           (bank_req_srcid[1]),
    .req_txnid           (bank_req_txnid[1]),
    .req_seq             (bank_req_seq[1]),
    .req_set             (bank_req_set[1]),
    .req_tag             (bank_req_tag[1]),
    .req_credit          (bank_req_credit[1]),
    .trk_free            (trk_free[1]),
    .line_free           (line_free[1]),
    .inj_arm             (inj_arm[1]),
    .inj_way             (inj_way),
    .inj_bit0            (inj_bit0),
    .inj_bit1            (inj_bit1),
    .inj_double          (inj_double),
    .inj_fired           (inj_fired[1]),
    .init_done           (bank_init_done[1]),
    .res_valid           (res_valid[1]),
    .res_request         (res_request[1]),
    .res_seq             (res_seq[1]),
    .res_tagres          (res_tagres[1]),
    .res_probe_range     (res_probe_range[1]),
    .res_probe_last      (res_probe_last[1]),
    .res_trk0_valid      (res_trk0_valid[1]),
    .res_trk0_id         (res_trk0_id[1]),
    .res_trk0_set        (res_trk0_set[1]),
    .res_trk0_tag        (res_trk0_tag[1]),
    .res_trk0_snoops     (res_trk0_snoops[1]),
    .res_trk0_compack    (res_trk0_compack[1]),
    .res_trk0_wait       (res_trk0_wait[1]),
    .res_trk0_line_valid (res_trk0_line_valid[1]),
    .res_trk0_line       (res_trk0_line[1]),
    .res_trk0_victim     (res_trk0_victim[1]),
    .res_trk1_valid      (res_trk1_valid[1]),
    .res_trk1_id         (res_trk1_id[1]),
    .res_trk1_set        (res_trk1_set[1]),
    .res_trk1_tag        (res_trk1_tag[1]),
    .res_trk1_snoops     (res_trk1_snoops[1]),
    .res_trk1_line_valid (res_trk1_line_valid[1]),
    .res_trk1_line       (res_trk1_line[1]),
    .res_line_valid      (res_line_valid[1]),
    .res_line_id         (res_line_id[1]),
    .res_line_set        (res_line_set[1]),
    .res_line_tag        (res_line_tag[1]),
    .wb_valid            (wb_valid[1]),
    .wb_tagres           (wb_tagres[1]),
    .wb_ready            (wb_ready[1]),
    .snp_valid           (snp_valid[1]),
    .snp_opcode          (snp_opcode[1]),
    .snp_set             (snp_set[1]),
    .snp_tag             (snp_tag[1]),
    .snp_targets         (snp_targets[1]),
    .snp_trk             (snp_trk[1]),
    .snp_line_valid      (snp_line_valid[1]),
    .snp_line            (snp_line[1]),
    .snp_ready           (snp_ready[1]),
    .err_valid           (err_valid[1]),
    .err_uncorrectable   (err_uncorrectable[1]),
    .err_corrected       (err_corrected[1]),
    .err_set             (err_set[1]),
    .err_way             (err_way[1])
  );

  tag_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (mesh_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .bank_id             (2'd2),
    .req_valid           (bank_req_valid[2]),
    .req_probe           (bank_req_probe[2]),
    .req_empty           (bank_req_empty[2]),
    .req_last            (bank_req_last[2]),
    .req_range           (bank_req_range[2]),
    .req_opcode          (bank_req_opcode[2]),
    .req_noretry         (bank_req_noretry[2]),
    .req_srcid           (bank_req_srcid[2]),
    .req_txnid           (bank_req_txnid[2]),
    .req_seq             (bank_req_seq[2]),
    .req_set             (bank_req_set[2]),
    .req_tag             (bank_req_tag[2]),
    .req_credit          (bank_req_credit[2]),
    .trk_free            (trk_free[2]),
    .line_free           (line_free[2]),
    .inj_arm             (inj_arm[2]),
    .inj_way             (inj_way),
    .inj_bit0            (inj_bit0),
    .inj_bit1            (inj_bit1),
    .inj_double          (inj_double),
    .inj_fired           (inj_fired[2]),
    .init_done           (bank_init_done[2]),
    .res_valid           (res_valid[2]),
    .res_request         (res_request[2]),
    .res_seq             (res_seq[2]),
    .res_tagres          (res_tagres[2]),
    .res_probe_range     (res_probe_range[2]),
    .res_probe_last      (res_probe_last[2]),
    .res_trk0_valid      (res_trk0_valid[2]),
    .res_trk0_id         (res_trk0_id[2]),
    .res_trk0_set        (res_trk0_set[2]),
    .res_trk0_tag        (res_trk0_tag[2]),
    .res_trk0_snoops     (res_trk0_snoops[2]),
    .res_trk0_compack    (res_trk0_compack[2]),
    .res_trk0_wait       (res_trk0_wait[2]),
    .res_trk0_line_valid (res_trk0_line_valid[2]),
    .res_trk0_line       (res_trk0_line[2]),
    .res_trk0_victim     (res_trk0_victim[2]),
    .res_trk1_valid      (res_trk1_valid[2]),
    .res_trk1_id         (res_trk1_id[2]),
    .res_trk1_set        (res_trk1_set[2]),
    .res_trk1_tag        (res_trk1_tag[2]),
    .res_trk1_snoops     (res_trk1_snoops[2]),
    .res_trk1_line_valid (res_trk1_line_valid[2]),
    .res_trk1_line       (res_trk1_line[2]),
    .res_line_valid      (res_line_valid[2]),
    .res_line_id         (res_line_id[2]),
    .res_line_set        (res_line_set[2]),
    .res_line_tag        (res_line_tag[2]),
    .wb_valid            (wb_valid[2]),
    .wb_tagres           (wb_tagres[2]),
    .wb_ready            (wb_ready[2]),
    .snp_valid           (snp_valid[2]),
    .snp_opcode          (snp_opcode[2]),
    .snp_set             (snp_set[2]),
    .snp_tag             (snp_tag[2]),
    .snp_targets         (snp_targets[2]),
    .snp_trk             (snp_trk[2]),
    .snp_line_valid      (snp_line_valid[2]),
    .snp_line            (snp_line[2]),
    .snp_ready           (snp_ready[2]),
    .err_valid           (err_valid[2]),
    .err_uncorrectable   (err_uncorrectable[2]),
    .err_corrected       (err_corrected[2]),
    .err_set             (err_set[2]),
    .err_way             (err_way[2])
  );

  tag_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (mesh_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .bank_id             (2'd3),
    .req_valid           (bank_req_valid[3]),
    .req_probe           (bank_req_probe[3]),
    .req_empty           (bank_req_empty[3]),
    .req_last            (bank_req_last[3]),
    .req_range           (bank_req_range[3]),
    .req_opcode          (bank_req_opcode[3]),
    .req_noretry         (bank_req_noretry[3]),
    .req_srcid           (bank_req_srcid[3]),
    .req_txnid           (bank_req_txnid[3]),
    .req_seq             (bank_req_seq[3]),
    .req_set             (bank_req_set[3]),
    .req_tag             (bank_req_tag[3]),
    .req_credit          (bank_req_credit[3]),
    .trk_free            (trk_free[3]),
    .line_free           (line_free[3]),
    .inj_arm             (inj_arm[3]),
    .inj_way             (inj_way),
    .inj_bit0            (inj_bit0),
    .inj_bit1            (inj_bit1),
    .inj_double          (inj_double),
    .inj_fired           (inj_fired[3]),
    .init_done           (bank_init_done[3]),
    .res_valid           (res_valid[3]),
    .res_request         (res_request[3]),
    .res_seq             (res_seq[3]),
    .res_tagres          (res_tagres[3]),
    .res_probe_range     (res_probe_range[3]),
    .res_probe_last      (res_probe_last[3]),
    .res_trk0_valid      (res_trk0_valid[3]),
    .res_trk0_id         (res_trk0_id[3]),
    .res_trk0_set        (res_trk0_set[3]),
    .res_trk0_tag        (res_trk0_tag[3]),
    .res_trk0_snoops     (res_trk0_snoops[3]),
    .res_trk0_compack    (res_trk0_compack[3]),
    .res_trk0_wait       (res_trk0_wait[3]),
    .res_trk0_line_valid (res_trk0_line_valid[3]),
    .res_trk0_line       (res_trk0_line[3]),
    .res_trk0_victim     (res_trk0_victim[3]),
    .res_trk1_valid      (res_trk1_valid[3]),
    .res_trk1_id         (res_trk1_id[3]),
    .res_trk1_set        (res_trk1_set[3]),
    .res_trk1_tag        (res_trk1_tag[3]),
    .res_trk1_snoops     (res_trk1_snoops[3]),
    .res_trk1_line_valid (res_trk1_line_valid[3]),
    .res_trk1_line       (res_trk1_line[3]),
    .res_line_valid      (res_line_valid[3]),
    .res_line_id         (res_line_id[3]),
    .res_line_set        (res_line_set[3]),
    .res_line_tag        (res_line_tag[3]),
    .wb_valid            (wb_valid[3]),
    .wb_tagres           (wb_tagres[3]),
    .wb_ready            (wb_ready[3]),
    .snp_valid           (snp_valid[3]),
    .snp_opcode          (snp_opcode[3]),
    .snp_set             (snp_set[3]),
    .snp_tag             (snp_tag[3]),
    .snp_targets         (snp_targets[3]),
    .snp_trk             (snp_trk[3]),
    .snp_line_valid      (snp_line_valid[3]),
    .snp_line            (snp_line[3]),
    .snp_ready           (snp_ready[3]),
    .err_valid           (err_valid[3]),
    .err_uncorrectable   (err_uncorrectable[3]),
    .err_corrected       (err_corrected[3]),
    .err_set             (err_set[3]),
    .err_way             (err_way[3])
  );

  // merge, tracker and snoops
  result_merge u_result_merge (
    .clk          (clk),
    .rst_n        (mesh_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_request  (res_request),
    .res_seq      (res_seq),
    .res_tagres   (res_tagres),
    .retry_valid  (retry_valid),
    .retry_seq    (retry_seq),
    .retry_tagres (retry_tagres),
    .wb_valid     (wb_valid),
    .wb_tagres    (wb_tagres),
    .wb_ready     (wb_ready),
    .done_valid   (done_valid),
    .done_entry   (done_entry),
    .done_take    (done_take),
    .credit_valid (credit_valid),
    .credit_srcid (credit_srcid),
    .credit_busy  (credit_busy),
    .tagres_valid (tagres_valid),
    .tagres_data  (tagres_data),
    .req_retired  (req_retired),
    .retired_seq  (retired_seq),
    .retired_bounce (retired_bounce)
  );

  logic [RANGES-1:0] mark;
  logic [RANGES-1:0] trk_marked;
  logic [RANGES-1:0] line_marked;
  logic              release_valid;
  logic [5:0]        release_line;
  logic              rsp_dropped;
  logic              dat_dropped;

  line_tracker u_line_tracker (
    .clk                 (clk),
    .rst_n               (mesh_rst_n),
    .res_trk0_valid      (res_trk0_valid),
    .res_trk0_id         (res_trk0_id),
    .res_trk0_set        (res_trk0_set),
    .res_trk0_tag        (res_trk0_tag),
    .res_trk0_snoops     (res_trk0_snoops),
    .res_trk0_compack    (res_trk0_compack),
    .res_trk0_wait       (res_trk0_wait),
    .res_trk0_line_valid (res_trk0_line_valid),
    .res_trk0_line       (res_trk0_line),
    .res_trk0_victim     (res_trk0_victim),
    .res_trk1_valid      (res_trk1_valid),
    .res_trk1_id         (res_trk1_id),
    .res_trk1_set        (res_trk1_set),
    .res_trk1_tag        (res_trk1_tag),
    .res_trk1_snoops     (res_trk1_snoops),
    .res_trk1_line_valid (res_trk1_line_valid),
    .res_trk1_line       (res_trk1_line),
    .rsp_valid           (rsp_valid),
    .rsp_flit            (rsp_flit),
    .dat_valid           (dat_valid),
    .dat_header          (dat_flit[63:0]),
    .line_free           (line_free),
    .trk_free            (trk_free),
    .trk_valid           (trk_valid),
    .trk_set             (trk_set),
    .trk_tag             (trk_tag),
    .trk_compack         (trk_compack),
    .trk_snooping        (trk_snooping),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .done_take           (done_take),
    .release_valid       (release_valid),
    .release_line        (release_line),
    .mark                (mark),
    .marked              (trk_marked),
    .rsp_dropped         (rsp_dropped),
    .dat_dropped         (dat_dropped)
  );

  logic                  txsnp_credit_available;
  logic                  txsnp_credit_take;
  logic                  txsnp_flit_valid;
  logic [SNP_FLIT_W-1:0] txsnp_flit_next;

  snoop_issue u_snoop_issue (
    .clk              (clk),
    .rst_n            (mesh_rst_n),
    .strap_hn_id      (strap_hn_id),
    .snp_valid        (snp_valid),
    .snp_opcode       (snp_opcode),
    .snp_set          (snp_set),
    .snp_tag          (snp_tag),
    .snp_targets      (snp_targets),
    .snp_trk          (snp_trk),
    .snp_line_valid   (snp_line_valid),
    .snp_line         (snp_line),
    .snp_ready        (snp_ready),
    .trk_valid        (trk_valid),
    .trk_set          (trk_set),
    .trk_tag          (trk_tag),
    .trk_compack      (trk_compack),
    .trk_snooping     (trk_snooping),
    .credit_available (txsnp_credit_available),
    .credit_take      (txsnp_credit_take),
    .flit_valid       (txsnp_flit_valid),
    .flit             (txsnp_flit_next)
  );

  // coalescing buffer
  logic                  txreq_credit_available;
  logic                  txreq_credit_take;
  logic                  txreq_flit_valid;
  logic [REQ_FLIT_W-1:0] txreq_flit_next;
  logic                  txdat_credit_available;
  logic                  txdat_credit_take;
  logic                  txdat_flit_valid;
  logic [DAT_FLIT_W-1:0] txdat_flit_next;

  wb_coalescer u_wb_coalescer (
    .clk                  (clk),
    .rst_n                (mesh_rst_n),
    .scan_en              (scan_en),
    .strap_hn_id          (strap_hn_id),
    .res_line_valid       (res_line_valid),
    .res_line_id          (res_line_id),
    .res_line_set         (res_line_set),
    .res_line_tag         (res_line_tag),
    .line_free            (line_free),
    .dat_valid            (dat_valid),
    .dat_flit             (dat_flit),
    .rsp_valid            (rsp_valid),
    .rsp_flit             (rsp_flit),
    .release_valid        (release_valid),
    .release_line         (release_line),
    .line_valid           (line_valid),
    .line_set             (line_set),
    .line_tag             (line_tag),
    .mark                 (mark),
    .marked               (line_marked),
    .req_credit_available (txreq_credit_available),
    .req_credit_take      (txreq_credit_take),
    .req_flit_valid       (txreq_flit_valid),
    .req_flit             (txreq_flit_next),
    .dat_credit_available (txdat_credit_available),
    .dat_credit_take      (txdat_credit_take),
    .dat_flit_valid       (txdat_flit_valid),
    .dat_flit_out         (txdat_flit_next)
  );

  range_tracker u_range_tracker (
    .clk             (clk),
    .rst_n           (mesh_rst_n),
    .range_start     (range_start),
    .res_valid       (res_valid),
    .res_request     (res_request),
    .res_probe_range (res_probe_range),
    .res_probe_last  (res_probe_last),
    .mark            (mark),
    .trk_marked      (trk_marked),
    .line_marked     (line_marked),
    .range_active    (range_active),
    .range_done      (range_done),
    .range_progress  (range_progress)
  );

  // transmit links
  logic tx_run;

  tx_link_ctrl u_tx_link_ctrl (
    .clk           (clk),
    .rst_n         (mesh_rst_n),
    .init_done     (init_done),
    .linkactiveack (txlinkactiveack),
    .linkactivereq (txlinkactivereq),
    .run           (tx_run)
  );

  chi_tx_link #(
    .FLIT_W (SNP_FLIT_W)
  ) u_txsnp (
    .clk              (clk),
    .rst_n            (mesh_rst_n),
    .scan_en          (scan_en),
    .run              (tx_run),
    .lcrdv            (txsnp_lcrdv),
    .credit_available (txsnp_credit_available),
    .credit_take      (txsnp_credit_take),
    .flit_valid       (txsnp_flit_valid),
    .flit             (txsnp_flit_next),
    .flitv            (txsnp_flitv),
    .flit_out         (txsnp_flit)
  );

  chi_tx_link #(
    .FLIT_W (REQ_FLIT_W)
  ) u_txreq (
    .clk              (clk),
    .rst_n            (mesh_rst_n),
    .scan_en          (scan_en),
    .run              (tx_run),
    .lcrdv            (txreq_lcrdv),
    .credit_available (txreq_credit_available),
    .credit_take      (txreq_credit_take),
    .flit_valid       (txreq_flit_valid),
    .flit             (txreq_flit_next),
    .flitv            (txreq_flitv),
    .flit_out         (txreq_flit)
  );

  chi_tx_link #(
    .FLIT_W (DAT_FLIT_W)
  ) u_txdat (
    .clk              (clk),
    .rst_n            (mesh_rst_n),
    .scan_en          (scan_en),
    .run              (tx_run),
    .lcrdv            (txdat_lcrdv),
    .credit_available (txdat_credit_available),
    .credit_take      (txdat_credit_take),
    .flit_valid       (txdat_flit_valid),
    .flit             (txdat_flit_next),
    .flitv            (txdat_flitv),
    .flit_out         (txdat_flit)
  );

  // register ring
  logic        hs_req;
  logic        hs_write;
  logic [6:0]  hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_error;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .mesh_rst_n     (mesh_rst_n),
    .strap_hn_id    (strap_hn_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_error       (hs_error)
  );

  cfg_regs u_cfg_regs (
    .clk               (clk),
    .rst_n             (mesh_rst_n),
    .strap_hn_id       (strap_hn_id),
    .hs_req            (hs_req),
    .hs_write          (hs_write),
    .hs_addr           (hs_addr),
    .hs_wdata          (hs_wdata),
    .hs_ack            (hs_ack),
    .hs_rdata          (hs_rdata),
    .hs_error          (hs_error),
    .range_base        (range_base),
    .range_limit       (range_limit),
    .range_op          (range_op),
    .range_start       (range_start),
    .range_active      (range_active),
    .range_done        (range_done),
    .range_progress    (range_progress),
    .err_valid         (err_valid),
    .err_uncorrectable (err_uncorrectable),
    .err_corrected     (err_corrected),
    .err_set           (err_set),
    .err_way           (err_way),
    .inj_arm           (inj_arm),
    .inj_way           (inj_way),
    .inj_bit0          (inj_bit0),
    .inj_bit1          (inj_bit1),
    .inj_double        (inj_double),
    .inj_fired         (inj_fired),
    .init_done         (init_done),
    .rx_run            (rx_run),
    .tx_run            (tx_run),
    .held_count        (held_count),
    .reserved_count    (reserved_count),
    .owed_total        (owed_total),
    .requester_errors  (requester_errors),
    .rsp_dropped       (rsp_dropped),
    .dat_dropped       (dat_dropped)
  );

  // top-level chains are stitched after placement
  assign scan_out[23:16] = '0;

endmodule
