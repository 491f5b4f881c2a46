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
  input  logic        cand_noretry,
  output logic        guard_hold,
  output logic        guard_retry,
  output logic [3:0]  guard_range_mask,
  output logic        guard_line_hold,
  output logic        guard_held_hold,
  output logic        guard_woken,
  output logic        guard_held_woken,
  output logic        guard_reserved,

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
  input  logic        dec_noretry,
  input  logic        dec_reserved,
  input  logic        dec_keep,
  input  logic        dec_credit_return,

  // re-entry register
  output logic        reentry_valid,
  output logic [6:0]  reentry_srcid,
  output logic [11:0] reentry_txnid,
  output logic [6:0]  reentry_opcode,
  output logic [41:0] reentry_line,
  output logic        reentry_keep,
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

  // merge output and retire report
  input  logic        tagres_valid,
  input  logic [3:0]  tagres_kind,
  input  logic [6:0]  tagres_srcid,
  input  logic        req_retired,
  input  logic [3:0]  retired_seq,
  input  logic        retired_bounce,

  // credit to the merge
  output logic        credit_valid,
  output logic [6:0]  credit_srcid,
  input  logic        credit_busy,

  output logic [3:0]  held_count,
  output logic [3:0]  reserved_count,
  output logic [7:0]  owed_total,
  output logic [1:0]  requester_errors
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
  // A kept slot holds a request with AllowRetry 0. It stays busy after its re-entry passes, as pending,
  // until the merge retires its stamp.
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_out;
  logic [SLOTS-1:0] slot_pending;
  logic [SLOTS-1:0] slot_keep;
  logic [SLOTS-1:0] slot_seen;
  logic [SLOTS-1:0] slot_line_wait;
  logic [SLOTS-1:0] slot_held_wait;
  logic [3:0]       slot_range_mask [SLOTS];
  logic [3:0]       slot_seq [SLOTS];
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

  // room: entries neither busy nor reserved, less a new hold in the decode register
  logic [3:0]  room;
  logic [7:0]  owed_under;
  logic [15:0] room_over_owed;
  logic        dec_claim;
  logic [3:0]  room_left;
  logic        room_ok;

  assign dec_claim = dec_valid && dec_hold && !dec_reentry && !dec_reserved;
  assign room_left = room - 4'(dec_claim);
  assign room_over_owed = {7'd0, owed_under, 1'b0};
  assign room_ok = room_over_owed[room_left];

  // a reservation left after the one that the decode register takes
  logic dec_uses_reservation;
  logic reservation_left;

  assign dec_uses_reservation = (dec_valid && dec_reserved) || dec_credit_return;
  assign reservation_left = (reserved_count > 4'(dec_uses_reservation));
  assign guard_reserved = cand_noretry && reservation_left;

  // verdict
  logic hold_any;
  logic noretry_held;

  assign hold_any = (|guard_range_mask) || guard_line_hold || guard_held_hold;
  assign noretry_held = cand_noretry && (reservation_left || room_ok);
  assign guard_hold = (hold_any && (cand_reentry || room_ok)) || noretry_held;
  assign guard_retry = !room_ok
                       && ((hold_any && !cand_reentry && !cand_noretry) || (cand_noretry && !reservation_left));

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

  // retire reports, registered at the guard
  logic       retire_valid;
  logic [3:0] retire_seq;
  logic       retire_bounce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= req_retired;
    end
  end

  always_ff @(posedge clk) begin
    retire_seq <= retired_seq;
    retire_bounce <= retired_bounce;
  end

  // a pending slot is freed by a final result and waits again after a bounce
  logic [SLOTS-1:0] settle;
  logic [SLOTS-1:0] finish;
  logic [SLOTS-1:0] bounce;

  for (genvar j = 0; j < SLOTS; j++) begin : g_settle
    assign settle[j] = retire_valid && slot_pending[j] && (slot_seq[j] == retire_seq);
  end

  assign finish = settle & {SLOTS{!retire_bounce}};
  assign bounce = settle & {SLOTS{retire_bounce}};

  // re-entry choice, oldest eligible, one at a time
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] select;
  logic             any_out;

  assign any_out = |slot_out;

  for (genvar j = 0; j < SLOTS; j++) begin : g_eligible
    assign eligible[j] = slot_busy[j]
                         && !slot_out[j]
                         && !slot_pending[j]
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
  logic       park_slot;
  logic [2:0] write_index;
  logic       write_line_wait;
  logic       write_held_wait;

  assign write_new = dec_valid && dec_hold && !dec_reentry;
  assign write_again = dec_valid && dec_hold && dec_reentry;
  assign release_slot = dec_valid && !dec_hold && dec_reentry && !dec_keep;
  assign park_slot = dec_valid && !dec_hold && dec_reentry && dec_keep;
  assign write_index = dec_reentry ? reentry_slot : free_index;
  assign write_line_wait = dec_line_hold && !dec_woken && !completion;
  assign write_held_wait = dec_held_hold && !dec_held_woken && !held_event;
  assign held_event = departure || release_slot || (|finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_out <= '0;
      slot_pending <= '0;
      slot_line_wait <= '0;
      slot_held_wait <= '0;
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
      if (park_slot) begin
        slot_out[reentry_slot] <= 1'b0;
        slot_pending[reentry_slot] <= 1'b1;
      end

      // a bounced request waits for a completion unless one came after its pass
      for (int j = 0; j < SLOTS; j++) begin
        if (finish[j]) begin
          slot_busy[j] <= 1'b0;
          slot_pending[j] <= 1'b0;
        end
        if (bounce[j]) begin
          slot_pending[j] <= 1'b0;
          slot_line_wait[j] <= !slot_seen[j] && !completion;
          slot_held_wait[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_new || write_again) begin
      slot_range_mask[write_index] <= dec_range_mask;
    end
    if (write_new) begin
      slot_keep[write_index] <= dec_noretry;
    end
    if (park_slot) begin
      slot_seq[reentry_slot] <= dec_seq;
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (park_slot && reentry_slot == 3'(j)) begin
        slot_seen[j] <= completion;
      end else if (slot_pending[j]) begin
        slot_seen[j] <= slot_seen[j] || completion;
      end
      if (bounce[j]) begin
        slot_range_mask[j] <= '0;
      end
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
  assign reentry_keep = slot_keep[reentry_slot];

  // retried requests owed a credit, counted by SrcID[3:0] from the cycle after their RETRY is on tagres
  logic       retry_seen;
  logic [6:0] retry_seen_srcid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_seen <= 1'b0;
    end else begin
      retry_seen <= tagres_valid && (tagres_kind == TR_RETRY);
    end
  end

  always_ff @(posedge clk) begin
    retry_seen_srcid <= tagres_srcid;
  end

  logic [3:0]     owed [RNF];
  logic [2:0]     owed_high [RNF];
  logic [RNF-1:0] owed_any;

  for (genvar i = 0; i < RNF; i++) begin : g_owed_any
    assign owed_any[i] = (owed[i] != '0);
  end

  // credits round robin over the requesters owed one
  logic [3:0]     credit_next;
  logic [RNF-1:0] owed_upper;
  logic [RNF-1:0] first_upper;
  logic [RNF-1:0] first_any;
  logic [RNF-1:0] pick;
  logic [3:0]     pick_index;
  logic           offer;

  assign owed_upper = owed_any & ~((RNF'(1) << credit_next) - RNF'(1));
  assign first_upper = owed_upper & (~owed_upper + RNF'(1));
  assign first_any = owed_any & (~owed_any + RNF'(1));
  assign pick = (|owed_upper) ? first_upper : first_any;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < RNF; i++) begin
      if (pick[i]) begin
        pick_index = 4'(i);
      end
    end
  end

  // A credit is offered only with an entry left after the new hold in the decode register. A candidate
  // held in the same cycle needs more room than is owed, so both fit.
  assign offer = !credit_valid && !owed_under[0] && (room_left != 4'd0);

  logic [RNF-1:0] owed_inc;
  logic [RNF-1:0] owed_dec;
  logic           owed_full;

  assign owed_full = (owed[retry_seen_srcid[3:0]] == 4'hF) && !(offer && pick[retry_seen_srcid[3:0]]);

  always_comb begin
    owed_inc = '0;
    if (retry_seen && !owed_full) begin
      owed_inc[retry_seen_srcid[3:0]] = 1'b1;
    end
    owed_dec = offer ? pick : '0;
  end

  logic [7:0] owed_total_next;

  assign owed_total_next = owed_total + 8'(|owed_inc) - 8'(offer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RNF; i++) begin
        owed[i] <= '0;
      end
      owed_total <= '0;
      owed_under <= '1;
      credit_next <= '0;
      credit_valid <= 1'b0;
    end else begin
      for (int i = 0; i < RNF; i++) begin
        owed[i] <= owed[i] + 4'(owed_inc[i]) - 4'(owed_dec[i]);
      end
      owed_total <= owed_total_next;
      for (int k = 0; k < 8; k++) begin
        owed_under[k] <= (owed_total_next < 8'(k + 1));
      end
      if (offer) begin
        credit_next <= pick_index + 4'd1;
        credit_valid <= 1'b1;
      end else if (credit_valid && !credit_busy) begin
        credit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RNF; i++) begin
      if (owed_inc[i]) begin
        owed_high[i] <= retry_seen_srcid[6:4];
      end
    end
    if (offer) begin
      credit_srcid <= {owed_high[pick_index], pick_index};
    end
  end

  // held count, reservations and room
  logic [3:0] held_next;
  logic [3:0] reserved_next;
  logic       return_used;

  assign return_used = dec_credit_return && (reserved_count != '0);
  assign held_next = held_count + 4'(write_new) - 4'(release_slot) - 4'(|finish);
  assign reserved_next = reserved_count + 4'(offer) - 4'(write_new && dec_reserved) - 4'(return_used);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      reserved_count <= '0;
      room <= 4'(SLOTS);
    end else begin
      held_count <= held_next;
      reserved_count <= reserved_next;
      room <= 4'(SLOTS) - held_next - reserved_next;
    end
  end

  // requester protocol errors: AllowRetry 0 without a reservation, PCrdReturn without one, a full count
  logic [1:0] error_count;

  assign error_count = 2'(dec_valid && dec_noretry && !dec_reserved)
                     + 2'(dec_credit_return && !return_used)
                     + 2'(retry_seen && owed_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requester_errors <= '0;
    end else begin
      requester_errors <= error_count;
    end
  end

  // guard result: RETRY, or ERROR for a request with AllowRetry 0 that finds no room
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
      retry_tagres[TR_KIND_LO +: 4] <= dec_noretry ? TR_ERROR : TR_RETRY;
      retry_tagres[TR_SRCID_LO +: 7] <= dec_srcid;
      retry_tagres[TR_TXNID_LO +: 12] <= dec_txnid;
      retry_tagres[TR_BANK_LO +: 2] <= dec_line[7:6];
      retry_tagres[TR_SET_LO +: 8] <= dec_line[15:8];
      retry_tagres[TR_TAG_LO +: TR_TAG_W] <= dec_line[16 +: TR_TAG_W];
    end
  end

endmodule
