module bank_decide
  import juliaca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               bank,

  // operation after its read, edge 5
  input  logic                     op_valid,
  input  logic                     op_empty,
  input  logic                     op_probe,
  input  logic                     op_last,
  input  logic [1:0]               op_range,
  input  logic [6:0]               op_opcode,
  input  logic [6:0]               op_srcid,
  input  logic [11:0]              op_txnid,
  input  logic [3:0]               op_seq,
  input  logic [SET_W-1:0]         op_set,
  input  logic [TAG_W-1:0]         op_tag,
  input  logic [2:0]               op_trk0,
  input  logic [2:0]               op_trk1,
  input  logic [3:0]               op_line,
  input  logic                     op_noretry,
  input  logic                     op_outstanding,
  input  logic [LLC_WAYS-1:0]      victim_pending,

  // checked ways
  input  logic [WAYS-1:0]          way_match,
  input  logic [WAYS-1:0]          way_uncorrectable,
  input  logic [WAYS-1:0]          way_corrected,
  input  logic [47:0]              way_fields [WAYS],
  input  logic [4:0]               way_count [WAYS],

  // decision registers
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
  output logic                     err_valid,
  output logic                     err_uncorrectable,
  output logic [3:0]               err_corrected,
  output logic [SET_W-1:0]         err_set,
  output logic [3:0]               err_way,

  // rewrite
  output logic                     rewrite_valid,
  output logic [SET_W-1:0]         rewrite_set,
  output logic [WAYS-1:0]          rewrite_select0,
  output logic [47:0]              rewrite_payload0,
  output logic [WAYS-1:0]          rewrite_select1,
  output logic                     rewrite_age_llc,
  output logic                     rewrite_age_sf,

  // queue entries
  output logic                     wb_push,
  output logic [2:0]               wb_push_way,
  output logic                     snp_push,
  output logic [4:0]               snp_push_opcode,
  output logic [RNF-1:0]           snp_push_own_targets,
  output logic [RNF-1:0]           snp_push_victim_targets,
  output logic                     snp_push_use_trk1,
  output logic                     snp_push_line_valid
);

  // way classes, per way so that only class bits pass the hit select
  logic [RNF-1:0]  requester;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] way_data;
  logic [WAYS-1:0] way_dirty;
  logic [WAYS-1:0] way_unique;
  logic [WAYS-1:0] way_has_requester;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_held_any;
  logic [WAYS-1:0] way_others_any;
  logic [4:0]      way_count_others [WAYS];
  logic [WAYS-1:0] hit_select;
  logic            hit_any;
  logic [1:0]      state      [WAYS];
  logic [RNF-1:0]  presence   [WAYS];
  logic [2:0]      age        [WAYS];

  assign requester = op_probe ? '0 : (RNF'(1) << op_srcid[3:0]);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      state[w]    = way_fields[w][WAY_STATE_LO +: 2];
      presence[w] = way_fields[w][WAY_PRESENCE_LO +: RNF];
      age[w]      = way_fields[w][WAY_AGE_LO +: 3];
      if (w < LLC_WAYS) begin
        way_free[w]  = (state[w] == ST_I) & (presence[w] == '0);
        way_data[w]  = (state[w] != ST_I);
        way_dirty[w] = (state[w] == ST_SD);
      end else begin
        way_free[w]  = (state[w] == ST_I);
        way_data[w]  = 1'b0;
        way_dirty[w] = 1'b0;
      end
      way_unique[w]        = way_fields[w][WAY_UNIQUE_LO];
      way_has_requester[w] = ~op_probe & presence[w][op_srcid[3:0]];
      way_held_any[w]      = (presence[w] != '0);
      way_others_any[w]    = ((presence[w] & ~requester) != '0);
      way_count_others[w]  = way_count[w] - 5'(way_has_requester[w]);
      way_hit[w]           = way_match[w] & ~way_free[w] & ~way_uncorrectable[w];
    end
    hit_select = way_hit & (~way_hit + WAYS'(1));
    hit_any    = |way_hit;
  end

  // hit way
  logic [47:0] hit_fields;
  logic [2:0]  hit_way;
  logic        hit_sf;
  logic [1:0]  hit_state;
  logic [15:0] hit_presence;
  logic        hit_unique;
  logic        hit_data;
  logic        hit_dirty;
  logic        hit_held;
  logic        has_requester;
  logic        hit_held_any;
  logic        hit_others_any;
  logic [4:0]  hit_count;
  logic [4:0]  hit_count_others;

  always_comb begin
    hit_fields = '0;
    hit_way    = '0;
    hit_count  = '0;
    hit_count_others = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_fields = hit_fields | ({48{hit_select[w]}} & way_fields[w]);
      hit_count  = hit_count | ({5{hit_select[w]}} & way_count[w]);
      hit_count_others = hit_count_others | ({5{hit_select[w]}} & way_count_others[w]);
      // only an llc way number is ever used
      if (w < LLC_WAYS && hit_select[w])
        hit_way = 3'(w);
    end
    hit_sf        = |hit_select[WAYS-1:LLC_WAYS];
    hit_state     = hit_fields[WAY_STATE_LO +: 2];
    hit_presence  = hit_fields[WAY_PRESENCE_LO +: RNF];
    hit_unique    = |(hit_select & way_unique);
    hit_data      = |(hit_select & way_data);
    hit_dirty     = |(hit_select & way_dirty);
    hit_held      = ~hit_data;
    has_requester = |(hit_select & way_has_requester);
    hit_held_any   = |(hit_select & way_held_any);
    hit_others_any = |(hit_select & way_others_any);
  end

  // replacement: lowest free candidate, else the oldest, lowest on a tie
  logic [LLC_WAYS-1:0] llc_candidate;
  logic [LLC_WAYS-1:0] llc_select;
  logic [SF_WAYS-1:0]  sf_candidate;
  logic [SF_WAYS-1:0]  sf_select;

  always_comb begin
    logic [LLC_WAYS-1:0] llc_free;
    logic [LLC_WAYS-1:0] llc_oldest;
    logic [SF_WAYS-1:0]  sf_free;
    logic [SF_WAYS-1:0]  sf_oldest;

    llc_candidate = ~way_uncorrectable[LLC_WAYS-1:0] & ~victim_pending;
    llc_free      = llc_candidate & way_free[LLC_WAYS-1:0];
    for (int w = 0; w < LLC_WAYS; w++) begin
      llc_oldest[w] = llc_candidate[w];
      for (int v = 0; v < LLC_WAYS; v++)
        if (v < w)
          llc_oldest[w] = llc_oldest[w] & (~llc_candidate[v] | (age[w] > age[v]));
        else if (v > w)
          llc_oldest[w] = llc_oldest[w] & (~llc_candidate[v] | (age[w] >= age[v]));
    end
    if (|llc_free)
      llc_select = llc_free & (~llc_free + LLC_WAYS'(1));
    else
      llc_select = llc_oldest;

    sf_candidate = ~way_uncorrectable[WAYS-1:LLC_WAYS];
    sf_free      = sf_candidate & way_free[WAYS-1:LLC_WAYS];
    for (int w = 0; w < SF_WAYS; w++) begin
      sf_oldest[w] = sf_candidate[w];
      for (int v = 0; v < SF_WAYS; v++)
        if (v < w)
          sf_oldest[w] = sf_oldest[w] & (~sf_candidate[v] | (age[LLC_WAYS + w] > age[LLC_WAYS + v]));
        else if (v > w)
          sf_oldest[w] = sf_oldest[w] & (~sf_candidate[v] | (age[LLC_WAYS + w] >= age[LLC_WAYS + v]));
    end
    if (|sf_free)
      sf_select = sf_free & (~sf_free + SF_WAYS'(1));
    else
      sf_select = sf_oldest;
  end

  // opcode
  logic is_read;
  logic is_read_unique;
  logic is_clean_unique;
  logic is_evict;
  logic is_writeback;
  logic is_clean_shared;
  logic is_clean_invalid;
  logic is_make_invalid;
  logic known;
  logic into_sf;

  assign is_read          = ~op_probe & ((op_opcode == OP_READSHARED) | (op_opcode == OP_READCLEAN));
  assign is_read_unique   = ~op_probe & (op_opcode == OP_READUNIQUE);
  assign is_clean_unique  = ~op_probe & (op_opcode == OP_CLEANUNIQUE);
  assign is_evict         = ~op_probe & (op_opcode == OP_EVICT);
  assign is_writeback     = ~op_probe & (op_opcode == OP_WRITEBACKFULL);
  assign is_clean_shared  = (op_opcode == OP_CLEANSHARED);
  assign is_clean_invalid = (op_opcode == OP_CLEANINVALID);
  assign is_make_invalid  = (op_opcode == OP_MAKEINVALID);
  assign known            = is_read | is_read_unique | is_clean_unique | is_evict | is_writeback
                          | is_clean_shared | is_clean_invalid | is_make_invalid;
  assign into_sf          = is_read_unique | is_clean_unique;

  // victim way
  logic [WAYS-1:0] victim_select;
  logic [47:0]     victim_fields;
  logic [2:0]      victim_way;
  logic            victim_free;
  logic            victim_data;
  logic            victim_dirty;
  logic            victim_unique;
  logic [RNF-1:0]  victim_presence;
  logic            victim_held_any;
  logic [4:0]      victim_count;
  logic            allocation_possible;

  always_comb begin
    if (into_sf) begin
      victim_select       = {sf_select, {LLC_WAYS{1'b0}}};
      allocation_possible = |sf_candidate;
    end else begin
      victim_select       = {{SF_WAYS{1'b0}}, llc_select};
      allocation_possible = |llc_candidate;
    end
    victim_fields = '0;
    victim_way    = '0;
    victim_free   = 1'b0;
    victim_count  = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_count  = victim_count | ({5{victim_select[w]}} & way_count[w]);
      victim_fields = victim_fields | ({48{victim_select[w]}} & way_fields[w]);
      victim_free   = victim_free | (victim_select[w] & way_free[w]);
      if (w < LLC_WAYS && victim_select[w])
        victim_way = 3'(w);
    end
    victim_presence = victim_fields[WAY_PRESENCE_LO +: RNF];
    victim_unique   = |(victim_select & way_unique);
    victim_data     = |(victim_select & way_data);
    victim_dirty    = |(victim_select & way_dirty);
    victim_held_any = |(victim_select & way_held_any);
  end

  // decision tables
  logic [RNF-1:0] others;
  logic           uncorrectable_any;
  logic           llc_will_free;

  assign others            = hit_presence & ~requester;
  assign uncorrectable_any = |way_uncorrectable;
  assign llc_will_free     = |(victim_pending & ~way_uncorrectable[LLC_WAYS-1:0]);

  logic [3:0]     kind;
  logic           retry;
  logic           error;
  logic           grant_unique;
  logic           pass_dirty;
  logic           compack;
  logic           own_write;
  logic           own_free;
  logic [1:0]     new_state;
  logic [RNF-1:0] new_presence;
  logic           new_unique;
  logic           need_llc;
  logic           need_sf;
  logic           free_hit;
  logic [1:0]     fill_state;
  logic [RNF-1:0] fill_presence;
  logic           fill_unique;
  logic           own_snoop;
  logic [4:0]     own_snoop_opcode;
  logic [RNF-1:0] own_snoop_targets;
  logic           own_snoop_all;
  logic           own_snoop_line;
  logic           own_victim_read;
  logic           lost;

  always_comb begin
    kind              = TR_COMP;
    retry             = 1'b0;
    error             = 1'b0;
    grant_unique      = 1'b0;
    pass_dirty        = 1'b0;
    compack           = 1'b0;
    own_write         = 1'b0;
    own_free          = 1'b0;
    new_state         = hit_state;
    new_presence      = hit_presence;
    new_unique        = hit_unique;
    need_llc          = 1'b0;
    need_sf           = 1'b0;
    free_hit          = 1'b0;
    fill_state        = ST_I;
    fill_presence     = requester;
    fill_unique       = 1'b0;
    own_snoop         = 1'b0;
    own_snoop_opcode  = OP_SNPMAKEINVALID;
    own_snoop_targets = others;
    own_snoop_all     = 1'b0;
    own_snoop_line    = 1'b0;
    own_victim_read   = 1'b0;
    lost              = 1'b0;

    if (!known) begin
      kind  = TR_ERROR;
      error = ~op_probe;
    end else if (!op_probe && op_outstanding) begin
      kind  = TR_RETRY;
      retry = 1'b1;
    end else if (hit_any) begin
      if (is_read) begin
        compack   = 1'b1;
        own_write = 1'b1;
        if (hit_data) begin
          kind         = TR_DATA_LLC;
          new_presence = hit_presence | requester;
        end else if (hit_unique && has_requester) begin
          kind         = TR_DATA_MEM;
          new_presence = requester;
          new_unique   = 1'b0;
        end else if (hit_unique) begin
          kind              = TR_DATA_MEM;
          new_presence      = hit_presence | requester;
          new_unique        = 1'b0;
          own_snoop         = 1'b1;
          own_snoop_opcode  = OP_SNPSHARED;
          own_snoop_targets = hit_presence;
          own_snoop_all     = 1'b1;
          own_snoop_line    = 1'b1;
        end else begin
          kind         = TR_DATA_MEM;
          new_presence = hit_presence | requester;
        end
      end else if (is_read_unique || is_clean_unique) begin
        compack      = 1'b1;
        grant_unique = 1'b1;
        if (hit_data) begin
          kind            = is_read_unique ? TR_DATA_LLC : TR_COMP;
          own_write       = 1'b1;
          new_state       = ST_I;
          new_presence    = requester;
          new_unique      = 1'b1;
          own_snoop       = 1'b1;
          pass_dirty      = is_read_unique & hit_dirty;
          own_victim_read = is_clean_unique & hit_dirty;
        end else if (hit_unique && has_requester) begin
          kind = is_read_unique ? TR_DATA_MEM : TR_COMP;
        end else if (hit_unique) begin
          kind              = is_read_unique ? TR_DATA_MEM : TR_COMP;
          own_write         = 1'b1;
          new_presence      = requester;
          new_unique        = 1'b1;
          own_snoop         = 1'b1;
          own_snoop_opcode  = is_read_unique ? OP_SNPUNIQUE : OP_SNPCLEANINVALID;
          own_snoop_targets = hit_presence;
          own_snoop_all     = 1'b1;
          own_snoop_line    = 1'b1;
        end else begin
          kind         = is_read_unique ? TR_DATA_MEM : TR_COMP;
          own_write    = 1'b1;
          new_presence = requester;
          new_unique   = 1'b1;
          own_snoop    = 1'b1;
        end
      end else if (is_evict) begin
        if (has_requester) begin
          new_presence = hit_presence & ~requester;
          new_unique   = 1'b0;
          if (hit_held && new_presence == '0)
            own_free = 1'b1;
          else
            own_write = 1'b1;
        end
      end else if (is_writeback) begin
        if (has_requester && !hit_sf) begin
          kind         = TR_WB_WRITE;
          own_write    = 1'b1;
          new_state    = ST_SD;
          new_presence = hit_presence & ~requester;
          new_unique   = 1'b0;
        end else if (has_requester) begin
          kind          = TR_WB_WRITE;
          need_llc      = 1'b1;
          free_hit      = 1'b1;
          fill_state    = ST_SD;
          fill_presence = hit_presence & ~requester;
        end else begin
          kind = TR_WB_DROP;
        end
      end else if (is_clean_shared) begin
        if (hit_dirty) begin
          own_victim_read = 1'b1;
          own_write       = 1'b1;
          new_state       = ST_SC;
        end else if (hit_unique) begin
          own_snoop        = 1'b1;
          own_snoop_opcode = OP_SNPCLEANSHARED;
          own_snoop_line   = 1'b1;
        end
      end else if (is_clean_invalid) begin
        own_free        = 1'b1;
        own_victim_read = hit_dirty;
        own_snoop       = 1'b1;
        if (hit_held && hit_unique) begin
          own_snoop_opcode = OP_SNPCLEANINVALID;
          own_snoop_line   = 1'b1;
        end
      end else begin
        own_free  = 1'b1;
        own_snoop = 1'b1;
      end
    end else if (!op_probe && uncorrectable_any) begin
      kind  = TR_ERROR;
      error = 1'b1;
    end else if (is_read) begin
      kind       = TR_FILL_MEM;
      compack    = 1'b1;
      need_llc   = 1'b1;
      fill_state = ST_SC;
    end else if (is_read_unique || is_clean_unique) begin
      kind         = is_read_unique ? TR_DATA_MEM : TR_COMP;
      compack      = 1'b1;
      grant_unique = 1'b1;
      need_sf      = 1'b1;
      fill_state   = 2'd1;
      fill_unique  = 1'b1;
    end else if (is_writeback) begin
      kind = TR_WB_DROP;
    end

    // no way to allocate
    // Only a WriteBackFull from an SF way gets here in a set with an uncorrectable way. When no LLC way
    // can ever be chosen again, its data is lost and its SF way is freed, so that later requests get ERROR.
    if ((need_llc || need_sf) && !allocation_possible) begin
      if (need_llc && !llc_will_free) begin
        kind  = TR_ERROR;
        error = 1'b1;
        lost  = 1'b1;
      end else begin
        kind  = TR_RETRY;
        retry = 1'b1;
      end
    end

    // the re-entry of a kept request goes back to the guard in place of a retry
    if (retry && op_noretry)
      kind = TR_BOUNCE;
  end

  // effects of the decision
  logic           act;
  logic           cmo_wait;
  logic           allocate;
  logic           own_changed;
  logic           own_snoop_valid;
  logic           victim_read;
  logic           victim_snoop_valid;
  logic           victim_snoop_line;
  logic           line_used;
  logic           lost_free;
  logic           trk0_used;
  logic           trk1_used;
  logic [2:0]     result_way;

  assign act                = op_valid & ~op_empty & ~retry & ~error;
  // A clean or invalidate request completes only after its snoops and its own victim's memory write, so it
  // takes a tracker entry that gives SNOOPS_DONE.
  assign cmo_wait           = act & ~op_probe & (is_clean_shared | is_clean_invalid | is_make_invalid)
                            & (own_snoop_valid | own_victim_read);
  assign allocate           = act & (need_llc | need_sf);
  assign lost_free          = op_valid & ~op_empty & lost;
  // a read that finds its requester already listed in a shared way changes nothing
  assign own_changed        = ~(is_read & ~hit_unique & has_requester);
  // own targets are the hit's presence or its holders other than the requester
  assign own_snoop_valid    = act & own_snoop & (own_snoop_all ? hit_held_any : hit_others_any);
  assign victim_read        = allocate & ~victim_free & victim_dirty;
  assign victim_snoop_valid = allocate & ~victim_free & victim_held_any;
  assign victim_snoop_line  = ~victim_data & victim_unique;
  assign line_used          = (act & own_victim_read) | (own_snoop_valid & own_snoop_line)
                            | victim_read | (victim_snoop_valid & victim_snoop_line);
  assign trk0_used          = (act & compack) | own_snoop_valid | cmo_wait;
  assign trk1_used          = victim_snoop_valid;

  always_comb begin
    if (need_llc)
      result_way = victim_way;
    else if (hit_any && !hit_sf)
      result_way = hit_way;
    else
      result_way = '0;
  end

  // error report
  logic [3:0] first_uncorrectable;
  logic [3:0] corrected_count;

  always_comb begin
    first_uncorrectable = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (way_uncorrectable[w])
        first_uncorrectable = 4'(w);
    corrected_count = '0;
    for (int w = 0; w < WAYS; w++)
      corrected_count = corrected_count + 4'(way_corrected[w]);
  end

  // a grant that also snoops other holders of its line is answered only after SNOOPS_DONE
  logic grant_wait;

  assign grant_wait = act & compack & own_snoop_valid;

  // a result that waits also waits for the memory write of its own victim read
  logic wait_victim;

  assign wait_victim = act & own_victim_read & (grant_wait | cmo_wait);

  // decision registers
  logic [TAGRES_W-1:0] tagres_next;
  logic                read_done;

  assign read_done = op_valid & ~op_empty;

  always_comb begin
    tagres_next = '0;
    tagres_next[TR_KIND_LO +: 4]      = kind;
    tagres_next[TR_SRCID_LO +: 7]     = op_srcid;
    tagres_next[TR_TXNID_LO +: 12]    = op_txnid;
    tagres_next[TR_BANK_LO +: 2]      = bank;
    tagres_next[TR_SET_LO +: SET_W]   = op_set;
    tagres_next[TR_WAY_LO +: 3]       = (retry | error) ? 3'd0 : result_way;
    tagres_next[TR_UNIQUE_LO]         = grant_unique & ~retry & ~error;
    tagres_next[TR_PASSDIRTY_LO]      = pass_dirty & act;
    tagres_next[TR_VICTIM_LO]         = (act & own_victim_read) | victim_read;
    tagres_next[TR_LINE_LO +: 6]      = ((act & own_victim_read) | victim_read) ? {bank, op_line} : 6'd0;
    tagres_next[TR_DBID_LO +: 5]      = ((act & compack) | cmo_wait) ? {bank, op_trk0} : 5'd0;
    tagres_next[TR_DBIDV_LO]          = act & compack;
    tagres_next[TR_TAG_LO +: TR_TAG_W] = op_tag[TR_TAG_W-1:0];
    tagres_next[TR_WAIT_LO]           = grant_wait | cmo_wait;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid           <= 1'b0;
      res_trk0_valid      <= 1'b0;
      res_trk1_valid      <= 1'b0;
      res_line_valid      <= 1'b0;
      err_valid           <= 1'b0;
      rewrite_valid       <= 1'b0;
      rewrite_select0     <= '0;
      rewrite_select1     <= '0;
      rewrite_age_llc     <= 1'b0;
      rewrite_age_sf      <= 1'b0;
      wb_push             <= 1'b0;
      snp_push            <= 1'b0;
      res_request         <= 1'b0;
      res_probe_last      <= 1'b0;
      res_trk0_compack    <= 1'b0;
      res_trk0_wait       <= 1'b0;
      res_trk0_line_valid <= 1'b0;
      res_trk0_victim     <= 1'b0;
      res_trk1_line_valid <= 1'b0;
      err_uncorrectable   <= 1'b0;
    end else begin
      res_valid           <= op_valid;
      res_trk0_valid      <= trk0_used;
      res_trk1_valid      <= trk1_used;
      res_line_valid      <= line_used;
      err_valid           <= read_done & (|way_corrected | uncorrectable_any);
      if ((act & own_write & own_changed) | (act & own_free) | allocate | lost_free)
        rewrite_select0 <= allocate ? victim_select : hit_select;
      else
        rewrite_select0 <= '0;
      rewrite_select1     <= (allocate & free_hit) ? hit_select : '0;
      rewrite_age_llc     <= allocate & need_llc;
      rewrite_age_sf      <= allocate & need_sf;
      rewrite_valid       <= (act & own_write & own_changed) | (act & own_free) | allocate | lost_free
                           | (read_done & (|way_corrected));
      wb_push             <= op_probe & act & own_victim_read;
      snp_push            <= own_snoop_valid | victim_snoop_valid;
      res_request         <= ~op_probe;
      res_probe_last      <= op_last;
      res_trk0_compack    <= act & compack;
      res_trk0_wait       <= grant_wait | cmo_wait;
      res_trk0_line_valid <= (own_snoop_valid & own_snoop_line) | wait_victim;
      res_trk0_victim     <= wait_victim;
      res_trk1_line_valid <= victim_snoop_valid & victim_snoop_line;
      err_uncorrectable   <= uncorrectable_any;
    end
  end

  always_ff @(posedge clk) begin
    res_seq             <= op_seq;
    res_tagres          <= tagres_next;
    res_probe_range     <= op_range;

    res_trk0_id         <= op_trk0;
    res_trk0_set        <= op_set;
    res_trk0_tag        <= op_tag;
    if (!own_snoop_valid)
      res_trk0_snoops <= '0;
    else if (own_snoop_all)
      res_trk0_snoops <= hit_count;
    else
      res_trk0_snoops <= hit_count_others;
    res_trk0_line       <= op_line;

    res_trk1_id         <= op_trk1;
    res_trk1_set        <= op_set;
    res_trk1_tag        <= victim_fields[TAG_W-1:0];
    res_trk1_snoops     <= victim_count;
    res_trk1_line       <= op_line;

    res_line_id         <= op_line;
    res_line_set        <= op_set;
    res_line_tag        <= (need_llc | need_sf) ? victim_fields[TAG_W-1:0] : op_tag;

    err_corrected       <= corrected_count;
    err_set             <= op_set;
    err_way             <= first_uncorrectable;

    rewrite_set         <= op_set;
    if (allocate)
      rewrite_payload0 <= {3'd0, fill_unique, fill_presence, fill_state, op_tag};
    else if (own_free | lost)
      rewrite_payload0 <= '0;
    else
      rewrite_payload0 <= {hit_fields[WAY_AGE_LO +: 3], new_unique, new_presence, new_state, op_tag};

    wb_push_way         <= hit_way;
    snp_push_opcode     <= own_snoop_valid ? own_snoop_opcode
                         : (victim_snoop_line ? OP_SNPUNIQUE : OP_SNPMAKEINVALID);
    snp_push_own_targets    <= own_snoop_targets;
    snp_push_victim_targets <= victim_presence;
    snp_push_use_trk1   <= ~own_snoop_valid;
    snp_push_line_valid <= own_snoop_valid ? own_snoop_line : victim_snoop_line;
  end

endmodule
