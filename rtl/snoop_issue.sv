module snoop_issue
  import juliaca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [5:0]            strap_hn_id,

  input  logic                  snp_valid [BANKS],
  input  logic [4:0]            snp_opcode [BANKS],
  input  logic [SET_W-1:0]      snp_set [BANKS],
  input  logic [TAG_W-1:0]      snp_tag [BANKS],
  input  logic [RNF-1:0]        snp_targets [BANKS],
  input  logic [2:0]            snp_trk [BANKS],
  input  logic                  snp_line_valid [BANKS],
  input  logic [3:0]            snp_line [BANKS],
  output logic                  snp_ready [BANKS],

  input  logic                  trk_valid [TRK_ENTRIES],
  input  logic [SET_W-1:0]      trk_set [TRK_ENTRIES],
  input  logic [TAG_W-1:0]      trk_tag [TRK_ENTRIES],
  input  logic                  trk_compack [TRK_ENTRIES],
  input  logic                  trk_snooping [TRK_ENTRIES],

  input  logic                  credit_available,
  output logic                  credit_take,
  output logic                  flit_valid,
  output logic [SNP_FLIT_W-1:0] flit
);

  // strap register
  logic [5:0] hn_id;

  always_ff @(posedge clk) begin
    hn_id <= strap_hn_id;
  end

  // entry being sent
  logic             cand_valid;
  logic             cand_checked;
  logic             cand_blocked;
  logic [1:0]       cand_bank;
  logic [4:0]       cand_opcode;
  logic [SET_W-1:0] cand_set;
  logic [TAG_W-1:0] cand_tag;
  logic [RNF-1:0]   cand_targets;
  logic [2:0]       cand_trk;
  logic [5:0]       cand_line;

  // The sent entry stays at the bank's head until the pop and is recognized by its tracker id, which
  // cannot return before the snoop is answered.
  logic             sent_valid [BANKS];
  logic [2:0]       sent_trk [BANKS];
  logic [BANKS-1:0] eligible;
  logic [1:0]       rr_next;
  logic             pick_valid;
  logic [1:0]       pick_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = snp_valid[b] && !(sent_valid[b] && snp_trk[b] == sent_trk[b]);
    end
    pick_valid = 1'b0;
    pick_bank = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      logic [1:0] candidate;
      candidate = rr_next + 2'(k);
      if (eligible[candidate]) begin
        pick_valid = 1'b1;
        pick_bank = candidate;
      end
    end
  end

  // lowest holder first
  logic [3:0]     target;
  logic [RNF-1:0] targets_left;
  logic           send;
  logic           finish;

  always_comb begin
    target = '0;
    for (int i = RNF - 1; i >= 0; i--) begin
      if (cand_targets[i]) begin
        target = 4'(i);
      end
    end
  end

  assign targets_left = cand_targets & ~(RNF'(1) << target);
  assign send = cand_valid && cand_checked && !cand_blocked && (cand_targets != '0) && credit_available;
  assign finish = cand_valid && cand_checked && !cand_blocked
               && ((cand_targets == '0) || (send && targets_left == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_checked <= 1'b0;
      rr_next <= '0;
    end else if (finish) begin
      cand_valid <= 1'b0;
      cand_checked <= 1'b0;
      rr_next <= cand_bank + 2'd1;
    end else if (cand_valid) begin
      cand_checked <= 1'b1;
    end else if (pick_valid) begin
      cand_valid <= 1'b1;
      cand_checked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!cand_valid && pick_valid) begin
      cand_bank <= pick_bank;
      cand_opcode <= snp_opcode[pick_bank];
      cand_set <= snp_set[pick_bank];
      cand_tag <= snp_tag[pick_bank];
      cand_targets <= snp_targets[pick_bank];
      cand_trk <= snp_trk[pick_bank];
      cand_line <= snp_line_valid[pick_bank] ? {pick_bank, 4'(snp_line[pick_bank])} : 6'd0;
    end else if (send) begin
      cand_targets <= targets_left;
    end
  end

  // entries whose snoops went out, kept until the tracker has all their answers
  // A freed entry is given out again only several cycles after its last answer, so the bit is
  // always clear before the entry's next use.
  logic [TRK_ENTRIES-1:0] issued;

  for (genvar e = 0; e < TRK_ENTRIES; e++) begin : g_issued
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued[e] <= 1'b0;
      end else if (send && {cand_bank, cand_trk} == 5'(e)) begin
        issued[e] <= 1'b1;
      end else if (!trk_snooping[e]) begin
        issued[e] <= 1'b0;
      end
    end
  end

  // another entry of the same line that waits for its CompAck or for answers to snoops already
  // sent holds the snoop back, because two snoops of one line to one requester are not ordered
  logic [TRK_ENTRIES-1:0] conflict;

  always_comb begin
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      conflict[e] = trk_valid[e] && (trk_compack[e] || (issued[e] && trk_snooping[e]))
                 && (5'(e) != {cand_bank, cand_trk})
                 && (2'(e / TRK_PER_BANK) == cand_bank)
                 && (trk_set[e] == cand_set)
                 && (trk_tag[e] == cand_tag);
    end
  end

  always_ff @(posedge clk) begin
    cand_blocked <= (conflict != '0);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic done_here;

    assign done_here = finish && (cand_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snp_ready[b] <= 1'b0;
        sent_valid[b] <= 1'b0;
      end else begin
        snp_ready[b] <= done_here;
        if (done_here) begin
          sent_valid[b] <= 1'b1;
        end else if (!snp_valid[b] || snp_trk[b] != sent_trk[b]) begin
          sent_valid[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (done_here) begin
        sent_trk[b] <= cand_trk;
      end
    end
  end

  // flit
  logic [PAGE_W-1:0] page;

  assign page = {cand_tag, cand_set, cand_bank};

  always_comb begin
    flit = '0;
    flit[SNP_TGTID_LO +: SNP_TGTID_W] = 7'(target);
    flit[SNP_SRCID_LO +: SNP_SRCID_W] = {1'b1, hn_id};
    flit[SNP_TXNID_LO +: SNP_TXNID_W] = {1'b0, cand_bank, cand_trk, cand_line};
    flit[SNP_OPCODE_LO +: SNP_OPCODE_W] = cand_opcode;
    flit[SNP_ADDR_LO +: SNP_ADDR_W] = {page, line_offset(page, hn_id)};
  end

  assign flit_valid = send;
  assign credit_take = send;

endmodule
