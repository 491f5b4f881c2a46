module range_guard
  import juliaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // candidate from decode
  input  logic        cand_reentry,
  input  logic [41:0] cand_line,
  input  logic        cand_alloc,
  output logic        guard_hold,
  output logic        guard_retry,
  output logic [3:0]  guard_range_mask,
  output logic        guard_line_hold,
  output logic        guard_held_hold,
  output logic        guard_woken,
  output logic        guard_held_woken,

  // decode register
  input  logic        dec_valid,
  input  logic        dec_hold,
  input  logic        dec_retry,
  input  logic        dec_reentry,
  input  logic [6:0]  dec_srcid,
  input  logic [11:0] dec_txnid,
  input  logic [6:0]  dec_opcode,
  input  logic [41:0] dec_line,
  input  logic [3:0]  dec_seq,
  input  logic [3:0]  dec_range_mask,
  input  logic        dec_line_hold,
  input  logic        dec_held_hold,
  input  logic        dec_woken,
  input  logic        dec_held_woken,

  // re-entry register
  output logic        reentry_valid,
  output logic [6:0]  reentry_srcid,
  output logic [11:0] reentry_txnid,
  output logic [6:0]  reentry_opcode,
  output logic [41:0] reentry_line,
  input  logic        reentry_taken,

  // outstanding lines
  input  logic        trk_valid [TRK_ENTRIES],
  input  logic [7:0]  trk_set [TRK_ENTRIES],
  input  logic [25:0] trk_tag [TRK_ENTRIES],
  input  logic        line_valid [LINES],
  input  logic [7:0]  line_set [LINES],
  input  logic [25:0] line_tag [LINES],
  input  logic [7:0]  trk_free [BANKS],
  input  logic [15:0] line_free [BANKS],

  // ranges
  input  logic [41:0] range_base [RANGES],
  input  logic [41:0] range_limit [RANGES],
  input  logic [3:0]  range_start,
  input  logic [3:0]  range_active,

  output logic        retry_valid,
  output logic [3:0]  retry_seq,
  output logic [63:0] retry_tagres,

  output logic [3:0]  held_count
);

  localparam int SLOTS = HELD_ENTRIES;

  logic [1:0]  cand_bank;
  logic [7:0]  cand_set;
  logic [25:0] cand_tag;

  assign cand_bank = cand_line[7:6];
  assign cand_set = cand_line[15:8];
  assign cand_tag = cand_line[41:16];

  // ranges, active from the cycle of the start pulse
  logic [3:0] guard_active;
  logic [3:0] in_range;

  assign guard_active = range_start | range_active;

  for (genvar r = 0; r < RANGES; r++) begin : g_range
    assign in_range[r] = (cand_line >= range_base[r]) && (cand_line <= range_limit[r]);
  end

  assign guard_range_mask = guard_active & in_range & {RANGES{cand_alloc}};

  // tracker entries and reserved buffer lines
  logic [TRK_ENTRIES-1:0] trk_match;
  logic [LINES-1:0]       line_match;

  for (genvar i = 0; i < TRK_ENTRIES; i++) begin : g_trk
    assign trk_match[i] = trk_valid[i]
                          && (cand_bank == 2'(i / TRK_PER_BANK))
                          && (cand_set == trk_set[i])
                          && (cand_tag == trk_tag[i]);
  end

  for (genvar i = 0; i < LINES; i++) begin : g_line
    assign line_match[i] = line_valid[i]
                           && (cand_bank == 2'(i / LINE_PER_BANK))
                           && (cand_set == line_set[i])
                           && (cand_tag == line_tag[i]);
  end

  assign guard_line_hold = (|trk_match) || (|line_match);

  // held buffer state
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_out;
  logic [SLOTS-1:0] slot_line_wait;
  logic [SLOTS-1:0] slot_held_wait;
  logic [3:0]       slot_range_mask [SLOTS];
  logic [SLOTS-1:0] older_than [SLOTS];
  logic [6:0]       slot_srcid [SLOTS];
  logic [11:0]      slot_txnid [SLOTS];
  logic [6:0]       slot_opcode [SLOTS];
  logic [41:0]      slot_line [SLOTS];

  logic [2:0]       reentry_slot;
  logic [SLOTS-1:0] reentry_older;

  // equal to a held request's line; a re-entering request yields only to older ones
  logic [SLOTS-1:0] slot_page_match;
  logic             decode_page_match;
  logic             held_match_new;
  logic             held_match_reentry;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot_match
    assign slot_page_match[j] = (slot_line[j][41:6] == cand_line[41:6]);
  end

  assign decode_page_match = dec_valid && dec_hold && !dec_reentry && (dec_line[41:6] == cand_line[41:6]);
  assign held_match_new = (|(slot_busy & slot_page_match)) || decode_page_match;
  assign held_match_reentry = |(slot_busy & ~slot_out & reentry_older & slot_page_match);
  assign guard_held_hold = cand_reentry ? held_match_reentry : held_match_new;

  // verdict
  logic hold_any;
  logic held_full;
  logic new_hold_pending;

  assign new_hold_pending = dec_valid && dec_hold && !dec_reentry;
  assign held_full = (held_count == 4'(SLOTS)) || ((held_count == 4'(SLOTS - 1)) && new_hold_pending);
  assign hold_any = (|guard_range_mask) || guard_line_hold || guard_held_hold;
  assign guard_hold = hold_any && (cand_reentry || !held_full);
  assign guard_retry = hold_any && !cand_reentry && held_full;

  // wake-up events; a held entry that leaves or re-enters wakes the entries that matched it
  logic completion;
  logic departure;
  logic held_event;
  logic [BANKS-1:0] bank_completion;

  for (genvar b = 0; b < BANKS; b++) begin : g_completion
    assign bank_completion[b] = (|trk_free[b]) || (|line_free[b]);
  end

  assign completion = |bank_completion;
  assign guard_woken = completion;
  assign guard_held_woken = held_event;

  // re-entry choice, oldest eligible, one at a time
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] select;
  logic             any_out;

  assign any_out = |slot_out;

  for (genvar j = 0; j < SLOTS; j++) begin : g_eligible
    assign eligible[j] = slot_busy[j]
                         && !slot_out[j]
                         && !slot_line_wait[j]
                         && !slot_held_wait[j]
                         && ((slot_range_mask[j] & guard_active) == '0);
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_select
    assign select[j] = eligible[j] && ((eligible & older_than[j]) == '0);
  end

  assign departure = !any_out && (|eligible);

  logic [2:0] select_index;

  always_comb begin
    select_index = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (select[j]) begin
        select_index = 3'(j);
      end
    end
  end

  // free slot for a new hold
  logic [2:0] free_index;

  always_comb begin
    free_index = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!slot_busy[j]) begin
        free_index = 3'(j);
      end
    end
  end

  logic       write_new;
  logic       write_again;
  logic       release_slot;
  logic [2:0] write_index;
  logic       write_line_wait;
  logic       write_held_wait;

  assign write_new = dec_valid && dec_hold && !dec_reentry;
  assign write_again = dec_valid && dec_hold && dec_reentry;
  assign release_slot = dec_valid && !dec_hold && dec_reentry;
  assign write_index = dec_reentry ? reentry_slot : free_index;
  assign write_line_wait = dec_line_hold && !dec_woken && !completion;
  assign write_held_wait = dec_held_hold && !dec_held_woken && !held_event;
  assign held_event = departure || release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_out <= '0;
      slot_line_wait <= '0;
      slot_held_wait <= '0;
      held_count <= '0;
      reentry_valid <= 1'b0;
    end else begin
      if (completion) begin
        slot_line_wait <= '0;
      end
      if (held_event) begin
        slot_held_wait <= '0;
      end

      if (departure) begin
        slot_out[select_index] <= 1'b1;
        reentry_valid <= 1'b1;
      end else if (reentry_taken) begin
        reentry_valid <= 1'b0;
      end

      if (write_new || write_again) begin
        slot_busy[write_index] <= 1'b1;
        slot_out[write_index] <= 1'b0;
        slot_line_wait[write_index] <= write_line_wait;
        slot_held_wait[write_index] <= write_held_wait;
      end
      if (release_slot) begin
        slot_busy[reentry_slot] <= 1'b0;
        slot_out[reentry_slot] <= 1'b0;
      end

      held_count <= held_count + 4'(write_new) - 4'(release_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (write_new || write_again) begin
      slot_range_mask[write_index] <= dec_range_mask;
    end
    // row k lists the slots older than slot k
    if (write_new) begin
      for (int j = 0; j < SLOTS; j++) begin
        older_than[write_index][j] <= 1'b1;
        older_than[j][write_index] <= 1'b0;
      end
    end
    if (departure) begin
      reentry_slot <= select_index;
      reentry_older <= older_than[select_index];
    end
  end

  // held request storage, one gated clock per slot
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_new && (free_index == 3'(j))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [6:0]  srcid;
    logic [11:0] txnid;
    logic [6:0]  opcode;
    logic [41:0] line;

    always_ff @(posedge slot_clk) begin
      srcid <= dec_srcid;
      txnid <= dec_txnid;
      opcode <= dec_opcode;
      line <= dec_line;
    end

    assign slot_srcid[j] = srcid;
    assign slot_txnid[j] = txnid;
    assign slot_opcode[j] = opcode;
    assign slot_line[j] = line;
  end

  assign reentry_srcid = slot_srcid[reentry_slot];
  assign reentry_txnid = slot_txnid[reentry_slot];
  assign reentry_opcode = slot_opcode[reentry_slot];
  assign reentry_line = slot_line[reentry_slot];

  // retry tag result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= dec_valid && dec_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_retry) begin
      retry_seq <= dec_seq;
      retry_tagres <= '0;
      retry_tagres[TR_KIND_LO +: 4] <= TR_RETRY;
      retry_tagres[TR_SRCID_LO +: 7] <= dec_srcid;
      retry_tagres[TR_TXNID_LO +: 12] <= dec_txnid;
      retry_tagres[TR_BANK_LO +: 2] <= dec_line[7:6];
      retry_tagres[TR_SET_LO +: 8] <= dec_line[15:8];
      retry_tagres[TR_TAG_LO +: TR_TAG_W] <= dec_line[16 +: TR_TAG_W];
    end
  end

endmodule
