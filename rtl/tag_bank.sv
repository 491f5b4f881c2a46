module tag_bank
  import juliaca_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,
  input  logic [1:0]               bank_id,

  // operations from the bank port
  input  logic                     req_valid,
  input  logic                     req_probe,
  input  logic                     req_empty,
  input  logic                     req_last,
  input  logic [1:0]               req_range,
  input  logic [6:0]               req_opcode,
  input  logic                     req_noretry,
  input  logic [6:0]               req_srcid,
  input  logic [11:0]              req_txnid,
  input  logic [3:0]               req_seq,
  input  logic [SET_W-1:0]         req_set,
  input  logic [TAG_W-1:0]         req_tag,
  output logic                     req_credit,

  // completions
  input  logic [TRK_PER_BANK-1:0]  trk_free,
  input  logic [LINE_PER_BANK-1:0] line_free,

  // error injection
  input  logic                     inj_arm,
  input  logic [3:0]               inj_way,
  input  logic [5:0]               inj_bit0,
  input  logic [5:0]               inj_bit1,
  input  logic                     inj_double,
  output logic                     inj_fired,

  output logic                     init_done,

  // decision
  output logic                     res_valid,
  output logic                     res_request,
  output logic [3:0]               res_seq,
  output logic [TAGRES_W-1:0]      res_tagres,
  output logic [1:0]               res_probe_range,
  output logic                     res_probe_last,
  output logic                     res_trk0_valid,
  output logic [2:0]               res_trk0_id,
  output logic [SET_W-1:0]         res_trk0_set,
  output logic [TAG_W-1:0]         res_trk0_tag,
  output logic [4:0]               res_trk0_snoops,
  output logic                     res_trk0_compack,
  output logic                     res_trk0_wait,
  output logic                     res_trk0_line_valid,
  output logic [3:0]               res_trk0_line,
  output logic                     res_trk0_victim,
  output logic                     res_trk1_valid,
  output logic [2:0]               res_trk1_id,
  output logic [SET_W-1:0]         res_trk1_set,
  output logic [TAG_W-1:0]         res_trk1_tag,
  output logic [4:0]               res_trk1_snoops,
  output logic                     res_trk1_line_valid,
  output logic [3:0]               res_trk1_line,
  output logic                     res_line_valid,
  output logic [3:0]               res_line_id,
  output logic [SET_W-1:0]         res_line_set,
  output logic [TAG_W-1:0]         res_line_tag,

  // writeback queue
  output logic                     wb_valid,
  output logic [TAGRES_W-1:0]      wb_tagres,
  input  logic                     wb_ready,

  // snoop queue
  output logic                     snp_valid,
  output logic [4:0]               snp_opcode,
  output logic [SET_W-1:0]         snp_set,
  output logic [TAG_W-1:0]         snp_tag,
  output logic [RNF-1:0]           snp_targets,
  output logic [2:0]               snp_trk,
  output logic                     snp_line_valid,
  output logic [3:0]               snp_line,
  input  logic                     snp_ready,

  // ecc events
  output logic                     err_valid,
  output logic                     err_uncorrectable,
  output logic [3:0]               err_corrected,
  output logic [SET_W-1:0]         err_set,
  output logic [3:0]               err_way
);

  localparam int SRAMS   = WAYS / 2;
  localparam int INPUT_W = 1 + 1 + 1 + 2 + 7 + 1 + 7 + 12 + 4 + SET_W + TAG_W;
  localparam int WB_W    = SET_W + 3 + 2 + 4 + TR_TAG_W;
  localparam int SNP_W   = 5 + SET_W + TAG_W + RNF + 3 + 1 + 4;

  assign scan_out = '0;

  logic [1:0] bank_q;

  always_ff @(posedge clk)
    bank_q <= bank_id;

  // input queue, edge 3
  logic [3:0]         input_valid;
  logic [INPUT_W-1:0] input_data [4];
  logic               issue;
  logic               issue_read;

  bank_queue #(
    .WIDTH (INPUT_W),
    .DEPTH (4)
  ) u_input_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (req_valid),
    .push_data ({req_probe, req_empty, req_last, req_range, req_opcode, req_noretry, req_srcid,
                 req_txnid, req_seq, req_set, req_tag}),
    .pop       (issue),
    .valid     (input_valid),
    .data      (input_data)
  );

  logic             head_probe;
  logic             head_empty;
  logic             head_last;
  logic [1:0]       head_range;
  logic [6:0]       head_opcode;
  logic             head_noretry;
  logic [6:0]       head_srcid;
  logic [11:0]      head_txnid;
  logic [3:0]       head_seq;
  logic [SET_W-1:0] head_set;
  logic [TAG_W-1:0] head_tag;

  assign {head_probe, head_empty, head_last, head_range, head_opcode, head_noretry, head_srcid,
          head_txnid, head_seq, head_set, head_tag} = input_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_credit <= 1'b0;
    else
      req_credit <= issue;
  end

  // ids and outstanding lines
  logic                     ids_ready;
  logic [2:0]               pick_trk0;
  logic [2:0]               pick_trk1;
  logic [3:0]               pick_line;
  logic                     outstanding_match;

  // pipeline registers, edge 4 and edge 5
  logic             valid4;
  logic             read4;
  logic             probe4;
  logic             empty4;
  logic             last4;
  logic [1:0]       range4;
  logic [6:0]       opcode4;
  logic             noretry4;
  logic [6:0]       srcid4;
  logic [11:0]      txnid4;
  logic [3:0]       seq4;
  logic [SET_W-1:0] set4;
  logic [TAG_W-1:0] tag4;
  logic [2:0]       trk0_4;
  logic [2:0]       trk1_4;
  logic [3:0]       line4;

  logic                valid5;
  logic                read5;
  logic                probe5;
  logic                empty5;
  logic                last5;
  logic [1:0]          range5;
  logic [6:0]          opcode5;
  logic                noretry5;
  logic [6:0]          srcid5;
  logic [11:0]         txnid5;
  logic [3:0]          seq5;
  logic [SET_W-1:0]    set5;
  logic [TAG_W-1:0]    tag5;
  logic [2:0]          trk0_5;
  logic [2:0]          trk1_5;
  logic [3:0]          line5;
  logic                outstanding5;
  logic [LLC_WAYS-1:0] victim_pending5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      read4  <= 1'b0;
      valid5 <= 1'b0;
      read5  <= 1'b0;
    end else begin
      valid4 <= issue;
      read4  <= issue_read;
      valid5 <= valid4;
      read5  <= read4;
    end
  end

  always_ff @(posedge clk) begin
    probe4  <= head_probe;
    empty4  <= head_empty;
    last4   <= head_last;
    range4  <= head_range;
    opcode4 <= head_opcode;
    noretry4 <= head_noretry;
    srcid4  <= head_srcid;
    txnid4  <= head_txnid;
    seq4    <= head_seq;
    set4    <= head_set;
    tag4    <= head_tag;
    trk0_4  <= pick_trk0;
    trk1_4  <= pick_trk1;
    line4   <= pick_line;

    probe5  <= probe4;
    empty5  <= empty4;
    last5   <= last4;
    range5  <= range4;
    opcode5 <= opcode4;
    noretry5 <= noretry4;
    srcid5  <= srcid4;
    txnid5  <= txnid4;
    seq5    <= seq4;
    set5    <= set4;
    tag5    <= tag4;
    trk0_5  <= trk0_4;
    trk1_5  <= trk1_4;
    line5   <= line4;
  end

  // ways with a victim read waiting are kept out of allocation
  logic [QUEUE_DEPTH-1:0] wb_entry_valid;
  logic [WB_W-1:0]        wb_entry [QUEUE_DEPTH];
  logic [LLC_WAYS-1:0]    victim_pending4;
  logic [3:0]             wb_tail;
  logic [3:0]             snp_tail;

  always_comb begin
    victim_pending4 = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      if (wb_entry_valid[e] && wb_entry[e][WB_W-1 -: SET_W] == set4)
        victim_pending4[wb_entry[e][WB_W-SET_W-1 -: 3]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    outstanding5    <= outstanding_match;
    victim_pending5 <= victim_pending4;
  end

  // decision outputs used inside the bank
  logic                 rewrite_valid;
  logic [SET_W-1:0]     rewrite_set;
  logic [WAYS-1:0]      rewrite_select0;
  logic [47:0]          rewrite_payload0;
  logic [WAYS-1:0]      rewrite_select1;
  logic                 rewrite_age_llc;
  logic                 rewrite_age_sf;
  logic                 wb_push;
  logic [2:0]           wb_push_way;
  logic                 snp_push;
  logic [4:0]           snp_push_opcode;
  logic [RNF-1:0]       snp_push_own_targets;
  logic [RNF-1:0]       snp_push_victim_targets;
  logic                 snp_push_use_trk1;
  logic                 snp_push_line_valid;
  logic                 read6;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read6 <= 1'b0;
    else
      read6 <= read5;
  end

  bank_ids u_ids (
    .clk               (clk),
    .rst_n             (rst_n),
    .trk_free          (trk_free),
    .line_free         (line_free),
    .ids_ready         (ids_ready),
    .pick_trk0         (pick_trk0),
    .pick_trk1         (pick_trk1),
    .pick_line         (pick_line),
    .take              (issue_read),
    .record_read       (read6),
    .record_trk0_valid (res_trk0_valid),
    .record_trk0_id    (res_trk0_id),
    .record_trk1_valid (res_trk1_valid),
    .record_trk1_id    (res_trk1_id),
    .record_trk1_set   (res_trk1_set),
    .record_trk1_tag   (res_trk1_tag),
    .record_line_valid (res_line_valid),
    .record_line_id    (res_line_id),
    .record_line_set   (res_line_set),
    .record_line_tag   (res_line_tag),
    .record_set        (res_trk0_set),
    .record_tag        (res_trk0_tag),
    .query_set         (set4),
    .query_tag         (tag4),
    .query_match       (outstanding_match)
  );

  // issue and sram control, edge 3 to 4
  logic             sram_enable;
  logic             sram_clear;
  logic [SET_W-1:0] sram_address;

  bank_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (input_valid[0]),
    .head_empty    (head_empty),
    .head_set      (head_set),
    .read_edge4    (read4),
    .set_edge4     (set4),
    .read_edge5    (read5),
    .set_edge5     (set5),
    .read_edge6    (read6),
    .rewrite_valid (rewrite_valid),
    .rewrite_set   (rewrite_set),
    .wb_tail       (wb_tail),
    .snp_tail      (snp_tail),
    .ids_ready     (ids_ready),
    .issue         (issue),
    .issue_read    (issue_read),
    .init_done     (init_done),
    .sram_enable   (sram_enable),
    .sram_clear    (sram_clear),
    .sram_address  (sram_address)
  );

  // tag arrays and their check channels
  logic [WAYS-1:0]  way_match;
  logic [WAYS-1:0]  way_uncorrectable;
  logic [WAYS-1:0]  way_corrected;
  logic [47:0]      way_fields [WAYS];
  logic [4:0]       way_count [WAYS];
  logic [WAY_W-1:0] rewrite_code0;
  logic             inject_armed;
  logic [SRAMS-1:0] inject_hit;
  logic [3:0]       inj_way_q;
  logic [5:0]       inj_bit0_q;
  logic [5:0]       inj_bit1_q;
  logic             inj_double_q;

  assign rewrite_code0 = ecc_encode(ECC_DATA_W'(rewrite_payload0));

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    logic [127:0] read_data;
    logic [127:0] write_data;
    logic         write_enable;
    logic [1:0]   match;
    logic [1:0]   uncorrectable;
    logic [1:0]   corrected;
    logic [47:0]  fields [2];
    logic [4:0]   count [2];

    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable | write_enable),
      .write      (sram_clear | write_enable),
      .address    (sram_address),
      .write_data (sram_clear ? 128'd0 : write_data),
      .read_data  (read_data)
    );

    bank_check #(
      .INDEX (k)
    ) u_check (
      .clk                (clk),
      .scan_en            (scan_en),
      .read_pending       (read4),
      .decide_pending     (read5),
      .request_tag        (tag4),
      .read_data          (read_data),
      .match              (match),
      .uncorrectable      (uncorrectable),
      .corrected          (corrected),
      .fields             (fields),
      .count              (count),
      .rewrite_valid      (rewrite_valid),
      .rewrite_select0    (rewrite_select0[2*k +: 2]),
      .rewrite_code0      (rewrite_code0),
      .rewrite_select1    (rewrite_select1[2*k +: 2]),
      .rewrite_age_llc    (rewrite_age_llc),
      .rewrite_age_sf     (rewrite_age_sf),
      .inject_armed       (inject_armed),
      .inject_way         (inj_way_q),
      .inject_bit0        (inj_bit0_q),
      .inject_bit1        (inj_bit1_q),
      .inject_double      (inj_double_q),
      .write_enable       (write_enable),
      .write_data         (write_data),
      .inject_hit         (inject_hit[k])
    );

    assign way_match[2*k +: 2]         = match;
    assign way_uncorrectable[2*k +: 2] = uncorrectable;
    assign way_corrected[2*k +: 2]     = corrected;
    assign way_fields[2*k]             = fields[0];
    assign way_fields[2*k+1]           = fields[1];
    assign way_count[2*k]              = count[0];
    assign way_count[2*k+1]            = count[1];
  end

  // decision, edge 5 to 6
  bank_decide u_decide (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bank                (bank_q),
    .op_valid            (valid5),
    .op_empty            (empty5),
    .op_probe            (probe5),
    .op_last             (last5),
    .op_range            (range5),
    .op_opcode           (opcode5),
    .op_srcid            (srcid5),
    .op_txnid            (txnid5),
    .op_seq              (seq5),
    .op_set              (set5),
    .op_tag              (tag5),
    .op_trk0             (trk0_5),
    .op_trk1             (trk1_5),
    .op_line             (line5),
    .op_noretry          (noretry5),
    .op_outstanding      (outstanding5),
    .victim_pending      (victim_pending5),
    .way_match           (way_match),
    .way_uncorrectable   (way_uncorrectable),
    .way_corrected       (way_corrected),
    .way_fields          (way_fields),
    .way_count           (way_count),
    .res_valid           (res_valid),
    .res_request         (res_request),
    .res_seq             (res_seq),
    .res_tagres          (res_tagres),
    .res_probe_range     (res_probe_range),
    .res_probe_last      (res_probe_last),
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
    .res_line_valid      (res_line_valid),
    .res_line_id         (res_line_id),
    .res_line_set        (res_line_set),
    .res_line_tag        (res_line_tag),
    .err_valid           (err_valid),
    .err_uncorrectable   (err_uncorrectable),
    .err_corrected       (err_corrected),
    .err_set             (err_set),
    .err_way             (err_way),
    .rewrite_valid       (rewrite_valid),
    .rewrite_set         (rewrite_set),
    .rewrite_select0     (rewrite_select0),
    .rewrite_payload0    (rewrite_payload0),
    .rewrite_select1     (rewrite_select1),
    .rewrite_age_llc     (rewrite_age_llc),
    .rewrite_age_sf      (rewrite_age_sf),
    .wb_push             (wb_push),
    .wb_push_way         (wb_push_way),
    .snp_push            (snp_push),
    .snp_push_opcode     (snp_push_opcode),
    .snp_push_own_targets    (snp_push_own_targets),
    .snp_push_victim_targets (snp_push_victim_targets),
    .snp_push_use_trk1   (snp_push_use_trk1),
    .snp_push_line_valid (snp_push_line_valid)
  );

  // error injection, applied by the next rewrite of the named way's word
  logic inj_arm_q;
  logic inj_spent;

  always_ff @(posedge clk) begin
    inj_way_q    <= inj_way;
    inj_bit0_q   <= inj_bit0;
    inj_bit1_q   <= inj_bit1;
    inj_double_q <= inj_double;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_arm_q <= 1'b0;
      inj_spent <= 1'b0;
      inj_fired <= 1'b0;
    end else begin
      inj_arm_q <= inj_arm;
      inj_fired <= |inject_hit;
      if (|inject_hit)
        inj_spent <= 1'b1;
      else if (!inj_arm_q)
        inj_spent <= 1'b0;
    end
  end

  // the arm input stays high until the top has seen inj_fired, so one firing is held off until it drops
  assign inject_armed = inj_arm_q & ~inj_spent & ~inj_fired;

  // queue pops one cycle after the ready pulse; the merge and the snoop issue skip a head that
  // they have already taken, so the entry is neither sent twice nor freed before it is sent
  logic wb_ready_q;
  logic snp_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ready_q  <= 1'b0;
      snp_ready_q <= 1'b0;
    end else begin
      wb_ready_q  <= wb_ready;
      snp_ready_q <= snp_ready;
    end
  end

  // writeback queue, written at edge 7
  bank_queue #(
    .WIDTH (WB_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_wb_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (wb_push),
    .push_data ({res_trk0_set, wb_push_way, res_tagres[TR_BANK_LO +: 2], res_line_id,
                 res_tagres[TR_TAG_LO +: TR_TAG_W]}),
    .pop       (wb_valid & wb_ready_q),
    .valid     (wb_entry_valid),
    .data      (wb_entry)
  );

  assign wb_valid = wb_entry_valid[0];

  // the bank number travels in the entry, so every field comes from the head register
  always_comb begin
    wb_tagres = '0;
    wb_tagres[TR_KIND_LO +: 4]    = TR_VICTIM_READ;
    wb_tagres[TR_BANK_LO +: 2]    = wb_entry[0][TR_TAG_W+4 +: 2];
    wb_tagres[TR_SET_LO +: SET_W] = wb_entry[0][WB_W-1 -: SET_W];
    wb_tagres[TR_WAY_LO +: 3]     = wb_entry[0][WB_W-SET_W-1 -: 3];
    wb_tagres[TR_LINE_LO +: 6]    = wb_entry[0][TR_TAG_W +: 6];
    wb_tagres[TR_TAG_LO +: TR_TAG_W] = wb_entry[0][TR_TAG_W-1:0];
  end

  for (genvar i = 0; i < 4; i++) begin : g_tail
    assign wb_tail[i] = wb_entry_valid[QUEUE_DEPTH-1-i];
  end

  // snoop queue, written at edge 7
  logic [QUEUE_DEPTH-1:0] snp_entry_valid;
  logic [SNP_W-1:0]       snp_entry [QUEUE_DEPTH];

  bank_queue #(
    .WIDTH (SNP_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_snoop_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (snp_push),
    .push_data ({snp_push_opcode, res_trk0_set,
                 snp_push_use_trk1 ? res_trk1_tag : res_trk0_tag,
                 snp_push_use_trk1 ? snp_push_victim_targets : snp_push_own_targets,
                 snp_push_use_trk1 ? res_trk1_id : res_trk0_id, snp_push_line_valid, res_line_id}),
    .pop       (snp_valid & snp_ready_q),
    .valid     (snp_entry_valid),
    .data      (snp_entry)
  );

  assign snp_valid = snp_entry_valid[0];
  assign {snp_opcode, snp_set, snp_tag, snp_targets, snp_trk, snp_line_valid, snp_line} = snp_entry[0];

  for (genvar i = 0; i < 4; i++) begin : g_snp_tail
    assign snp_tail[i] = snp_entry_valid[QUEUE_DEPTH-1-i];
  end

endmodule
