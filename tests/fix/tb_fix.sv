module tb_fix;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // tracker ports
  logic                  res_trk0_valid [BANKS];
  logic [2:0]            res_trk0_id [BANKS];
  logic [SET_W-1:0]      res_trk0_set [BANKS];
  logic [TAG_W-1:0]      res_trk0_tag [BANKS];
  logic [4:0]            res_trk0_snoops [BANKS];
  logic                  res_trk0_compack [BANKS];
  logic                  res_trk0_wait [BANKS];
  logic                  res_trk0_line_valid [BANKS];
  logic [3:0]            res_trk0_line [BANKS];
  logic                  res_trk0_victim [BANKS];
  logic                  res_trk1_valid [BANKS];
  logic [2:0]            res_trk1_id [BANKS];
  logic [SET_W-1:0]      res_trk1_set [BANKS];
  logic [TAG_W-1:0]      res_trk1_tag [BANKS];
  logic [4:0]            res_trk1_snoops [BANKS];
  logic                  res_trk1_line_valid [BANKS];
  logic [3:0]            res_trk1_line [BANKS];
  logic                  rsp_valid;
  logic [RSP_FLIT_W-1:0] rsp_flit;
  logic                  dat_valid = 1'b0;
  logic [63:0]           dat_header = '0;
  logic [LINE_PER_BANK-1:0] line_free [BANKS];
  logic [TRK_PER_BANK-1:0] trk_free [BANKS];
  logic                  trk_valid [TRK_ENTRIES];
  logic [SET_W-1:0]      trk_set [TRK_ENTRIES];
  logic [TAG_W-1:0]      trk_tag [TRK_ENTRIES];
  logic                  trk_compack [TRK_ENTRIES];
  logic                  trk_snooping [TRK_ENTRIES];
  logic                  done_valid;
  logic [4:0]            done_entry;
  logic                  done_take;
  logic                  done_held;
  logic                  release_valid;
  logic [5:0]            release_line;
  logic [RANGES-1:0]     mark = '0;
  logic [RANGES-1:0]     marked;
  logic                  rsp_dropped;
  logic                  dat_dropped;

  line_tracker u_tracker (.*);

  // merge ports
  logic                res_valid [BANKS];
  logic                res_request [BANKS];
  logic [3:0]          res_seq [BANKS];
  logic [TAGRES_W-1:0] res_tagres [BANKS];
  logic                retry_valid = 1'b0;
  logic [3:0]          retry_seq = '0;
  logic [TAGRES_W-1:0] retry_tagres = '0;
  logic                wb_valid [BANKS];
  logic [TAGRES_W-1:0] wb_tagres [BANKS];
  logic                wb_ready [BANKS];
  logic                credit_valid;
  logic [6:0]          credit_srcid;
  logic                credit_busy;
  logic                tagres_valid;
  logic [TAGRES_W-1:0] tagres_data;
  logic                req_retired;
  logic [3:0]          retired_seq;
  logic                retired_bounce;

  result_merge u_merge (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .res_valid(res_valid), .res_request(res_request), .res_seq(res_seq), .res_tagres(res_tagres),
    .retry_valid(retry_valid), .retry_seq(retry_seq), .retry_tagres(retry_tagres),
    .wb_valid(wb_valid), .wb_tagres(wb_tagres), .wb_ready(wb_ready),
    .done_valid(done_valid), .done_entry(done_entry), .done_take(done_take), .done_held(done_held),
    .credit_valid(credit_valid), .credit_srcid(credit_srcid), .credit_busy(credit_busy),
    .tagres_valid(tagres_valid), .tagres_data(tagres_data),
    .req_retired(req_retired), .retired_seq(retired_seq), .retired_bounce(retired_bounce));

  localparam int DONE_BOUND = 17;
  localparam int CREDIT_BOUND = 18;
  localparam int VICTIM_BOUND = 19;
  localparam int WAIT_BOUND = 576;
  localparam int LAST_ENTRY = TRK_ENTRIES - 1;

  // settings
  string name;
  int seed;
  int run_cycles;
  int load;
  int offer;
  int reuse_max;
  int answer_max;
  int reset_on_take;
  int reset_after_take;
  int hot_bank;
  int low_entries;
  int min_takes;
  int min_resets;

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: %s", cycle, message);
  endfunction

  // take of a waiting entry, never in the cycle after a take
  take_waiting: assert property (@(posedge clk) done_take |-> u_tracker.done_pending[done_entry])
    else fail($sformatf("take of entry %0d, which is not waiting", done_entry));
  take_spacing: assert property (@(posedge clk) done_take |=> !done_take)
    else fail("take in the cycle after a take");

  // reference of the tracker's order
  int pointer;
  logic [TRK_ENTRIES-1:0] pending_before;
  logic [TRK_ENTRIES-1:0] pending_now;

  function automatic int first_after(logic [TRK_ENTRIES-1:0] pending, int last);
    for (int k = 1; k <= TRK_ENTRIES; k++) begin
      if (pending[(last + k) % TRK_ENTRIES]) return (last + k) % TRK_ENTRIES;
    end
    return -1;
  endfunction

  // SNOOPS_DONE owed by each entry, from the first cycle of done_pending
  logic owed [TRK_ENTRIES];
  logic late [TRK_ENTRIES];
  int   owed_since [TRK_ENTRIES];
  logic valid_before [TRK_ENTRIES];

  // results held in the merge, from the first cycle of each register
  int done_since, credit_since, victim_since;
  logic done_was, credit_was, victim_was;
  logic done_late, credit_late, victim_late;
  int done_max, credit_max, victim_max, wait_max;

  // tallies
  int takes = 0;
  int done_out = 0;
  int credit_out = 0;
  int victim_out = 0;
  int last_out = 0;
  int forced_cycles = 0;
  int hot_cycles = 0;
  int resets_on_take = 0;
  int resets_after_take = 0;

  // stimulus state
  int reset_left = 0;
  int outstanding = 0;
  int serial = 0;
  int free_at [$];
  int write_at [TRK_ENTRIES];
  int answer_at [TRK_ENTRIES];
  int victim_queue [BANKS];
  int victim_line [BANKS];
  logic pop_next [BANKS];

  task automatic clear_model();
    pointer = LAST_ENTRY;
    pending_before = '0;
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      owed[e] = 1'b0;
      late[e] = 1'b0;
      owed_since[e] = -1;
      valid_before[e] = 1'b0;
      write_at[e] = -1;
      answer_at[e] = -1;
    end
    done_was = 1'b0;
    credit_was = 1'b0;
    victim_was = 1'b0;
    done_late = 1'b0;
    credit_late = 1'b0;
    victim_late = 1'b0;
    free_at.delete();
    outstanding = 0;
    for (int b = 0; b < BANKS; b++) begin
      victim_queue[b] = 0;
      pop_next[b] = 1'b0;
    end
  endtask

  // first use of each entry after a reset
  task automatic schedule_entries();
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (low_entries > 0) begin
        if (e < low_entries) write_at[e] = cycle + 20 + e;
        else if (e == LAST_ENTRY) write_at[e] = cycle + 40;
      end else if (hot_bank >= 0) begin
        if (e / TRK_PER_BANK == hot_bank) write_at[e] = cycle + 2 + $urandom_range(20);
      end else if ($urandom_range(99) < 60) begin
        write_at[e] = cycle + 2 + $urandom_range(40);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 50000;
    if (!$value$plusargs("load=%d", load)) load = 100;
    if (!$value$plusargs("offer=%d", offer)) offer = 0;
    if (!$value$plusargs("reuse=%d", reuse_max)) reuse_max = 10;
    if (!$value$plusargs("answer=%d", answer_max)) answer_max = 10;
    if (!$value$plusargs("reset_on_take=%d", reset_on_take)) reset_on_take = 0;
    if (!$value$plusargs("reset_after_take=%d", reset_after_take)) reset_after_take = 0;
    if (!$value$plusargs("hot=%d", hot_bank)) hot_bank = -1;
    if (!$value$plusargs("low=%d", low_entries)) low_entries = 0;
    if (!$value$plusargs("min_takes=%d", min_takes)) min_takes = 100;
    if (!$value$plusargs("min_resets=%d", min_resets)) min_resets = 0;
    void'($urandom(seed));
    done_max = 0;
    credit_max = 0;
    victim_max = 0;
    wait_max = 0;

    for (int b = 0; b < BANKS; b++) begin
      res_trk0_valid[b] = 1'b0; res_trk0_id[b] = '0; res_trk0_set[b] = '0; res_trk0_tag[b] = '0;
      res_trk0_snoops[b] = '0; res_trk0_compack[b] = 1'b0; res_trk0_wait[b] = 1'b0;
      res_trk0_line_valid[b] = 1'b0; res_trk0_line[b] = '0; res_trk0_victim[b] = 1'b0;
      res_trk1_valid[b] = 1'b0; res_trk1_id[b] = '0; res_trk1_set[b] = '0; res_trk1_tag[b] = '0;
      res_trk1_snoops[b] = '0; res_trk1_line_valid[b] = 1'b0; res_trk1_line[b] = '0;
      line_free[b] = '0;
      res_valid[b] = 1'b0; res_request[b] = 1'b1; res_seq[b] = '0; res_tagres[b] = '0;
      wb_valid[b] = 1'b0; wb_tagres[b] = '0;
      victim_line[b] = 0;
    end
    rsp_valid = 1'b0;
    rsp_flit = '0;
    credit_valid = 1'b0;
    credit_srcid = '0;
    clear_model();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    schedule_entries();
  end

  // mesh reset at the edge that ends a take cycle
  always @(negedge clk) begin
    if (rst_n && reset_left == 0 && done_take && $urandom_range(99) < reset_on_take) begin
      rst_n = 1'b0;
      reset_left = 2 + $urandom_range(3);
      resets_on_take++;
    end
  end

  // checks of the cycle that ends at this edge
  task automatic check();
    pending_now = u_tracker.done_pending;

    if (done_take) begin
      int expected;
      takes++;
      expected = first_after(pending_before, pointer);
      if (int'(done_entry) != expected)
        fail($sformatf("took entry %0d, the first waiting after %0d in the cycle before is %0d", done_entry,
                       pointer, expected));
      if (int'(u_tracker.held_entry) != pointer)
        fail($sformatf("held_entry %0d, the entry taken last is %0d", u_tracker.held_entry, pointer));
    end

    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (pending_now[e] && !pending_before[e]) begin
        if (owed[e]) fail($sformatf("entry %0d owes a second SNOOPS_DONE", e));
        owed[e] = 1'b1;
        late[e] = 1'b0;
        owed_since[e] = cycle;
      end
    end

    if (tagres_valid) begin
      logic [3:0] kind;
      kind = tagres_data[TR_KIND_LO +: 4];
      if (kind == TR_SNOOPS_DONE) begin
        int e;
        e = int'(tagres_data[TR_DBID_LO +: 5]);
        done_out++;
        if (e == LAST_ENTRY) last_out++;
        if (!owed[e]) begin
          fail($sformatf("SNOOPS_DONE of entry %0d, which owes none", e));
        end else begin
          if (cycle - owed_since[e] > wait_max) wait_max = cycle - owed_since[e];
          if (cycle - done_since > done_max) done_max = cycle - done_since;
        end
        owed[e] = 1'b0;
      end else if (kind == TR_CREDIT) begin
        credit_out++;
        if (cycle - credit_since > credit_max) credit_max = cycle - credit_since;
      end else if (kind == TR_VICTIM_READ) begin
        victim_out++;
        if (cycle - victim_since > victim_max) victim_max = cycle - victim_since;
      end
    end

    // bounds, checked while a result still waits
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (owed[e] && !late[e] && cycle - owed_since[e] > WAIT_BOUND) begin
        late[e] = 1'b1;
        fail($sformatf("entry %0d waits for its SNOOPS_DONE since cycle %0d, more than %0d cycles", e,
                       owed_since[e], WAIT_BOUND));
      end
    end
    if (u_merge.dn_valid && !done_was) done_since = cycle;
    if (u_merge.cr_valid && !credit_was) credit_since = cycle;
    if (u_merge.vic_valid && !victim_was) victim_since = cycle;
    if (u_merge.dn_valid && !done_late && cycle - done_since >= DONE_BOUND) begin
      done_late = 1'b1;
      fail($sformatf("SNOOPS_DONE of entry %0d held since cycle %0d, not on tagres within %0d cycles",
                     u_merge.dn_entry, done_since, DONE_BOUND));
    end
    if (u_merge.cr_valid && !credit_late && cycle - credit_since >= CREDIT_BOUND) begin
      credit_late = 1'b1;
      fail($sformatf("CREDIT held since cycle %0d, not on tagres within %0d cycles", credit_since, CREDIT_BOUND));
    end
    if (u_merge.vic_valid && !victim_late && cycle - victim_since >= VICTIM_BOUND) begin
      victim_late = 1'b1;
      fail($sformatf("victim read of bank %0d held since cycle %0d, not on tagres within %0d cycles",
                     u_merge.vic_bank, victim_since, VICTIM_BOUND));
    end
    if (!u_merge.dn_valid) done_late = 1'b0;
    if (!u_merge.cr_valid) credit_late = 1'b0;
    if (!u_merge.vic_valid) victim_late = 1'b0;
    done_was = u_merge.dn_valid;
    credit_was = u_merge.cr_valid;
    victim_was = u_merge.vic_valid;
    if (u_merge.dn_force && u_merge.count != '0) forced_cycles++;

    // an entry completes only after its SNOOPS_DONE has left
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (valid_before[e] && !trk_valid[e] && (owed[e] || pending_now[e]))
        fail($sformatf("entry %0d completed while it owes a SNOOPS_DONE", e));
      valid_before[e] = trk_valid[e];
    end

    // registers take this edge
    if (!rst_n) begin
      clear_model();
    end else begin
      if (done_take) pointer = int'(done_entry);
      pending_before = pending_now;
    end
  endtask

  // stimulus for the next cycle
  task automatic drive();
    int inject;
    logic answered;
    logic live;

    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        schedule_entries();
      end
    end else if (rst_n && done_take && $urandom_range(99) < reset_after_take) begin
      rst_n <= 1'b0;
      reset_left = 2 + $urandom_range(3);
      resets_after_take++;
    end
    live = rst_n && reset_left == 0;

    // stamps retire two cycles after the merge sends their result
    if (live && req_retired) free_at.push_back(cycle + 2);
    while (free_at.size() > 0 && free_at[0] <= cycle) begin
      void'(free_at.pop_front());
      outstanding--;
    end

    // entries are used again after they complete
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (live && trk_free[e / TRK_PER_BANK][e % TRK_PER_BANK]) begin
        if (low_entries > 0) write_at[e] = (e == LAST_ENTRY) ? cycle + 50 : cycle + 8;
        else write_at[e] = cycle + 1 + $urandom_range(reuse_max);
      end
    end

    // grants with one snoop, at most one per bank and cycle
    for (int b = 0; b < BANKS; b++) begin
      int start;
      res_trk0_valid[b] <= 1'b0;
      start = $urandom_range(TRK_PER_BANK - 1);
      for (int k = 0; k < TRK_PER_BANK && live; k++) begin
        int e;
        e = b * TRK_PER_BANK + (start + k) % TRK_PER_BANK;
        if (write_at[e] >= 0 && write_at[e] <= cycle) begin
          res_trk0_valid[b] <= 1'b1;
          res_trk0_id[b] <= 3'(e % TRK_PER_BANK);
          res_trk0_set[b] <= SET_W'(e);
          res_trk0_tag[b] <= TAG_W'(cycle);
          res_trk0_snoops[b] <= 5'd1;
          res_trk0_wait[b] <= 1'b1;
          write_at[e] = -1;
          answer_at[e] = (low_entries > 0) ? cycle + 6 : cycle + 1 + $urandom_range(answer_max);
          break;
        end
      end
    end

    // snoop answers without data, one per cycle
    rsp_valid <= 1'b0;
    answered = 1'b0;
    begin
      int start;
      start = $urandom_range(TRK_ENTRIES - 1);
      for (int k = 0; k < TRK_ENTRIES && live && !answered; k++) begin
        int e;
        e = (start + k) % TRK_ENTRIES;
        if (answer_at[e] >= 0 && answer_at[e] <= cycle) begin
          logic [RSP_FLIT_W-1:0] flit;
          flit = '0;
          flit[RSP_OPCODE_LO +: RSP_OPCODE_W] = OP_SNPRESP;
          flit[RSP_TXNID_LO +: RSP_TXNID_W] = {1'b0, 5'(e), 6'd0};
          rsp_valid <= 1'b1;
          rsp_flit <= flit;
          answer_at[e] = -1;
          answered = 1'b1;
        end
      end
    end

    // request results, at most 8 between their decision and their retirement
    inject = (live && $urandom_range(99) < load) ? 8 - outstanding : 0;
    if (inject > 0 && load < 100) inject = $urandom_range(inject);
    for (int port = 0; port < BANKS; port++) begin
      logic [TAGRES_W-1:0] word;
      word = '0;
      word[TR_KIND_LO +: 4] = TR_DATA_MEM;
      word[TR_BANK_LO +: 2] = 2'(port);
      word[TR_TXNID_LO +: 12] = 12'(serial);
      res_valid[port] <= 1'b0;
      if (inject > 0 && (hot_bank < 0 || hot_bank == port)) begin
        res_valid[port] <= 1'b1;
        res_seq[port] <= 4'(serial);
        res_tagres[port] <= word;
        serial++;
        outstanding++;
        inject--;
        if (port == hot_bank) hot_cycles++;
      end
    end

    // CREDIT offers, withdrawn once the merge holds one
    if (!live) begin
      credit_valid <= 1'b0;
    end else if (credit_valid && !credit_busy) begin
      credit_valid <= 1'b0;
    end else if (!credit_valid && hot_bank < 0 && $urandom_range(99) < offer) begin
      credit_valid <= 1'b1;
      credit_srcid <= 7'($urandom_range(127));
    end

    // writeback queues, popped in the cycle after wb_ready, with a new line at each head
    for (int b = 0; b < BANKS; b++) begin
      logic [TAGRES_W-1:0] word;
      if (pop_next[b]) begin
        victim_queue[b]--;
        victim_line[b]++;
        pop_next[b] = 1'b0;
      end
      if (live && wb_ready[b]) pop_next[b] = 1'b1;
      if (live && victim_queue[b] < 2 && (hot_bank < 0 || hot_bank == b)
          && $urandom_range(99) < ((hot_bank == b) ? 100 : offer))
        victim_queue[b]++;
      word = '0;
      word[TR_KIND_LO +: 4] = TR_VICTIM_READ;
      word[TR_BANK_LO +: 2] = 2'(b);
      word[TR_LINE_LO +: 6] = 6'(b * 16 + victim_line[b] % 16);
      wb_valid[b] <= live && victim_queue[b] > 0;
      wb_tagres[b] <= word;
    end
  endtask

  always @(posedge clk) begin
    check();
    drive();
    cycle++;
    if (cycle == run_cycles) finish_run();
  end

  task automatic finish_run();
    $display("%s: %0d cycles, %0d takes, SNOOPS_DONE %0d (entry %0d: %0d), CREDIT %0d, victim reads %0d",
             name, cycle, takes, done_out, LAST_ENTRY, last_out, credit_out, victim_out);
    $display("%s: longest in the merge SNOOPS_DONE %0d, CREDIT %0d, victim read %0d; longest wait from done_pending %0d",
             name, done_max, credit_max, victim_max, wait_max);
    $display("%s: %0d cycles with a forced SNOOPS_DONE ahead of request results, resets in a take %0d, after a take %0d",
             name, forced_cycles, resets_on_take, resets_after_take);
    if (hot_bank >= 0) $display("%s: request results of bank %0d in %0d cycles", name, hot_bank, hot_cycles);

    // the run must have exercised what it checks
    if (takes < min_takes) fail($sformatf("only %0d takes, fewer than %0d", takes, min_takes));
    if (load == 100 && forced_cycles == 0) fail("no SNOOPS_DONE was forced ahead of request results");
    if (resets_on_take < min_resets || resets_after_take < min_resets)
      fail($sformatf("resets in and after a take %0d and %0d, fewer than %0d", resets_on_take, resets_after_take,
                     min_resets));
    if (low_entries > 0 && last_out < 3) fail($sformatf("entry %0d left only %0d times", LAST_ENTRY, last_out));
    if (hot_bank >= 0 && (victim_out < 50 || done_out < 50))
      fail($sformatf("only %0d SNOOPS_DONE and %0d victim reads under the hot bank", done_out, victim_out));
    if (offer > 0 && (credit_out == 0 || victim_out == 0)) fail("no CREDIT or no victim read was sent");

    if (errors == 0) $display("PASS tb_fix %s", name);
    else $display("FAIL tb_fix %s (%0d errors)", name, errors);
    $finish;
  endtask

endmodule
