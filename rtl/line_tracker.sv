module line_tracker
  import juliaca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  res_trk0_valid [BANKS],
  input  logic [2:0]            res_trk0_id [BANKS],
  input  logic [SET_W-1:0]      res_trk0_set [BANKS],
  input  logic [TAG_W-1:0]      res_trk0_tag [BANKS],
  input  logic [4:0]            res_trk0_snoops [BANKS],
  input  logic                  res_trk0_compack [BANKS],
  input  logic                  res_trk0_wait [BANKS],
  input  logic                  res_trk0_line_valid [BANKS],
  input  logic [3:0]            res_trk0_line [BANKS],
  input  logic                  res_trk0_victim [BANKS],
  input  logic                  res_trk1_valid [BANKS],
  input  logic [2:0]            res_trk1_id [BANKS],
  input  logic [SET_W-1:0]      res_trk1_set [BANKS],
  input  logic [TAG_W-1:0]      res_trk1_tag [BANKS],
  input  logic [4:0]            res_trk1_snoops [BANKS],
  input  logic                  res_trk1_line_valid [BANKS],
  input  logic [3:0]            res_trk1_line [BANKS],

  input  logic                  rsp_valid,
  input  logic [RSP_FLIT_W-1:0] rsp_flit,
  input  logic                  dat_valid,
  input  logic [63:0]           dat_header,
  input  logic [LINE_PER_BANK-1:0] line_free [BANKS],

  output logic [TRK_PER_BANK-1:0] trk_free [BANKS],

  output logic                  trk_valid [TRK_ENTRIES],
  output logic [SET_W-1:0]      trk_set [TRK_ENTRIES],
  output logic [TAG_W-1:0]      trk_tag [TRK_ENTRIES],
  output logic                  trk_compack [TRK_ENTRIES],
  output logic                  trk_snooping [TRK_ENTRIES],

  output logic                  done_valid,
  output logic [4:0]            done_entry,
  input  logic                  done_take,
  input  logic                  done_held,

  output logic                  release_valid,
  output logic [5:0]            release_line,

  input  logic [RANGES-1:0]     mark,
  output logic [RANGES-1:0]     marked,

  output logic                  rsp_dropped,
  output logic                  dat_dropped
);

  // response decode, registered because the flits come from the west end of the band
  logic [RSP_OPCODE_W-1:0] rsp_opcode;
  logic [RSP_TXNID_W-1:0]  rsp_txnid;
  logic [DAT_OPCODE_W-1:0] dat_opcode;
  logic [DAT_TXNID_W-1:0]  dat_txnid;
  logic                    rsp_snoop;
  logic                    rsp_compack;
  logic                    dat_snoop;
  logic [4:0]              rsp_entry;
  logic [4:0]              ack_entry;
  logic [4:0]              dat_entry;

  assign rsp_opcode = rsp_flit[RSP_OPCODE_LO +: RSP_OPCODE_W];
  assign rsp_txnid = rsp_flit[RSP_TXNID_LO +: RSP_TXNID_W];
  assign dat_opcode = dat_header[DAT_OPCODE_LO +: DAT_OPCODE_W];
  assign dat_txnid = dat_header[DAT_TXNID_LO +: DAT_TXNID_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_snoop <= 1'b0;
      rsp_compack <= 1'b0;
      dat_snoop <= 1'b0;
      rsp_dropped <= 1'b0;
      dat_dropped <= 1'b0;
    end else begin
      rsp_snoop <= rsp_valid && (rsp_opcode == OP_SNPRESP || rsp_opcode == OP_SNPRESPFWDED);
      rsp_compack <= rsp_valid && (rsp_opcode == OP_COMPACK);
      dat_snoop <= dat_valid && (dat_opcode == OP_SNPRESPDATA || dat_opcode == OP_SNPRESPDATAFWDED);
      rsp_dropped <= rsp_valid
                  && !(rsp_opcode == OP_RSP_LCRDRETURN || rsp_opcode == OP_SNPRESP
                       || rsp_opcode == OP_SNPRESPFWDED || rsp_opcode == OP_COMPACK
                       || rsp_opcode == OP_COMP);
      dat_dropped <= dat_valid
                  && !(dat_opcode == OP_DAT_LCRDRETURN || dat_opcode == OP_SNPRESPDATA
                       || dat_opcode == OP_SNPRESPDATAFWDED || dat_opcode == OP_COPYBACKWRDATA);
    end
  end

  always_ff @(posedge clk) begin
    rsp_entry <= rsp_txnid[10:6];
    ack_entry <= rsp_txnid[4:0];
    dat_entry <= dat_txnid[10:6];
  end

  // SNOOPS_DONE held in the merge, the one taken last
  logic [4:0] held_entry;

  always_ff @(posedge clk) begin
    if (done_take) begin
      held_entry <= done_entry;
    end
  end

  // entries
  logic             release_now [TRK_ENTRIES];
  logic [RANGES-1:0] entry_mark [TRK_ENTRIES];
  logic [5:0]       entry_line [TRK_ENTRIES];
  logic [TRK_ENTRIES-1:0] done_pending;

  for (genvar e = 0; e < TRK_ENTRIES; e++) begin : g_entry
    localparam int BANK = e / TRK_PER_BANK;
    localparam int LOCAL = e % TRK_PER_BANK;

    logic       write0;
    logic       write1;
    logic       rsp_hit;
    logic       dat_hit;
    logic       ack_hit;
    logic [4:0] snoops;
    logic [4:0] snoops_next;
    logic       compack_next;
    logic       line_valid;
    logic [3:0] line;
    logic       data_seen;
    logic       complete;
    logic       waiting;
    logic       line_held;
    logic       snoops_done;
    logic       taken;
    logic       held;

    assign write0 = res_trk0_valid[BANK] && (res_trk0_id[BANK] == 3'(LOCAL));
    assign write1 = res_trk1_valid[BANK] && (res_trk1_id[BANK] == 3'(LOCAL));
    assign rsp_hit = rsp_snoop && (rsp_entry == 5'(e));
    assign dat_hit = dat_snoop && (dat_entry == 5'(e));
    assign ack_hit = rsp_compack && (ack_entry == 5'(e));

    assign snoops_next = snoops - 5'(rsp_hit) - 5'(dat_hit);
    assign compack_next = trk_compack[e] && !ack_hit;
    assign taken = done_take && (done_entry == 5'(e));
    assign held = done_held && (held_entry == 5'(e));
    // An entry that owes a SNOOPS_DONE completes only when that result is on tagres. Freed when the merge
    // takes it, the DBID could be granted again and the new grant leave ahead of the SNOOPS_DONE.
    assign complete = trk_valid[e] && (snoops_next == '0) && !compack_next && !waiting
                   && !done_pending[e] && !held;

    // snoop data waits for its memory write, which ends with the coalescer freeing the line
    assign snoops_done = waiting && (snoops == '0) && !(data_seen && line_held);
    assign trk_snooping[e] = trk_valid[e] && (snoops != '0);

    // release of a data line whose snoop was answered without data
    assign release_now[e] = trk_valid[e] && line_valid && rsp_hit && !dat_hit && !data_seen
                         && (snoops_next == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        trk_valid[e] <= 1'b0;
        entry_mark[e] <= '0;
        trk_free[BANK][LOCAL] <= 1'b0;
        waiting <= 1'b0;
        done_pending[e] <= 1'b0;
      end else begin
        trk_free[BANK][LOCAL] <= complete;
        if (write0) begin
          waiting <= res_trk0_wait[BANK];
        end else if (write1 || snoops_done) begin
          waiting <= 1'b0;
        end
        if (snoops_done) begin
          done_pending[e] <= 1'b1;
        end else if (taken) begin
          done_pending[e] <= 1'b0;
        end
        if (write0 || write1) begin
          trk_valid[e] <= 1'b1;
          entry_mark[e] <= '0;
        end else if (complete) begin
          trk_valid[e] <= 1'b0;
          entry_mark[e] <= '0;
        end else if (trk_valid[e]) begin
          entry_mark[e] <= entry_mark[e] | mark;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write0) begin
        trk_set[e] <= res_trk0_set[BANK];
        trk_tag[e] <= res_trk0_tag[BANK];
        snoops <= res_trk0_snoops[BANK];
        trk_compack[e] <= res_trk0_compack[BANK];
        line_valid <= res_trk0_line_valid[BANK];
        line <= res_trk0_line[BANK];
        line_held <= res_trk0_line_valid[BANK];
        data_seen <= res_trk0_victim[BANK];
      end else if (write1) begin
        trk_set[e] <= res_trk1_set[BANK];
        trk_tag[e] <= res_trk1_tag[BANK];
        snoops <= res_trk1_snoops[BANK];
        trk_compack[e] <= 1'b0;
        line_valid <= res_trk1_line_valid[BANK];
        line <= res_trk1_line[BANK];
        line_held <= res_trk1_line_valid[BANK];
        data_seen <= 1'b0;
      end else begin
        snoops <= snoops_next;
        trk_compack[e] <= compack_next;
        data_seen <= data_seen || dat_hit;
        line_held <= line_held && !line_free[BANK][line];
      end
    end

    assign entry_line[e] = {2'(BANK), line};
  end

  // at most one entry is named by the response link in a cycle
  logic       release_any;
  logic [5:0] release_select;

  always_comb begin
    release_any = 1'b0;
    release_select = '0;
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (release_now[e]) begin
        release_any = 1'b1;
        release_select = release_select | entry_line[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_any;
    end
  end

  always_ff @(posedge clk) begin
    release_line <= release_select;
  end

  // SNOOPS_DONE results, lowest entry first; the entry being taken is left out of the next choice
  logic [TRK_ENTRIES-1:0] done_left;
  logic                   done_any;
  logic [4:0]             done_pick;

  always_comb begin
    done_left = done_pending;
    if (done_take) begin
      done_left[done_entry] = 1'b0;
    end
    done_any = |done_left;
    done_pick = '0;
    for (int e = TRK_ENTRIES - 1; e >= 0; e--) begin
      if (done_left[e]) begin
        done_pick = 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_any;
    end
  end

  always_ff @(posedge clk) begin
    done_entry <= done_pick;
  end

  always_comb begin
    marked = '0;
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      marked = marked | entry_mark[e];
    end
  end

endmodule
