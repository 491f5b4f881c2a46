module tb_line_tracker;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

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
  logic                  dat_valid;
  logic [63:0]           dat_header;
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
  logic [RANGES-1:0]     mark;
  logic [RANGES-1:0]     marked;
  logic                  rsp_dropped;
  logic                  dat_dropped;

  line_tracker dut (.*);

  // reference model
  bit         m_valid [TRK_ENTRIES];
  int         m_snoops [TRK_ENTRIES];
  bit         m_compack [TRK_ENTRIES];
  bit         m_line_valid [TRK_ENTRIES];
  int         m_line [TRK_ENTRIES];
  bit         m_data [TRK_ENTRIES];
  bit         m_victim [TRK_ENTRIES];
  int         m_set [TRK_ENTRIES];
  int         m_tag [TRK_ENTRIES];
  bit         m_mark [TRK_ENTRIES][RANGES];
  bit         m_free_pending [TRK_ENTRIES];
  // grants that wait for their snoops, and the SNOOPS_DONE results they owe
  bit         m_waiting [TRK_ENTRIES];
  bit         m_line_held [TRK_ENTRIES];
  bit         m_line_done [TRK_ENTRIES];
  bit         m_done_pending [TRK_ENTRIES];
  int         cur_snoops [TRK_ENTRIES];
  bit         cur_data [TRK_ENTRIES];
  bit         cur_line_held [TRK_ENTRIES];
  bit         cur_waiting [TRK_ENTRIES];
  bit         cur_pending [TRK_ENTRIES];
  // the one SNOOPS_DONE that the merge has taken and not yet put on tagres
  bit         m_held;
  int         m_held_entry;
  int         holds_seen;
  bit         exp_done_valid;
  int         exp_done_entry;
  bit         exp_done_valid_next;
  int         exp_done_entry_next;
  int         dones;
  int         waits_created;
  int         dones_after_data;
  // the design registers the response flits first, so they act one cycle after the stimulus
  int         s_snoops [TRK_ENTRIES];
  bit         s_compack [TRK_ENTRIES];
  bit         late_rsp [TRK_ENTRIES];
  bit         late_dat [TRK_ENTRIES];
  bit         late_ack [TRK_ENTRIES];


  bit         exp_free [TRK_ENTRIES];
  bit         exp_release;
  int         exp_release_line;
  bit         exp_rsp_drop;
  bit         exp_dat_drop;
  int         errors;
  int         completions;
  int         releases;
  int         cycle;

  task automatic idle_inputs();
    for (int b = 0; b < BANKS; b++) begin
      res_trk0_valid[b] = 1'b0;
      res_trk0_victim[b] = 1'b0;
      res_trk1_valid[b] = 1'b0;
      res_trk0_wait[b] = 1'b0;
      line_free[b] = '0;
    end
    done_take = 1'b0;
    done_held = 1'b0;
    rsp_valid = 1'b0;
    dat_valid = 1'b0;
    mark = '0;
  endtask

  function automatic logic [63:0] rsp_word(logic [4:0] opcode, logic [11:0] txnid);
    logic [63:0] w;
    w = 64'($urandom) << 32 | 64'($urandom);
    w[RSP_OPCODE_LO +: RSP_OPCODE_W] = opcode;
    w[RSP_TXNID_LO +: RSP_TXNID_W] = txnid;
    return w;
  endfunction

  function automatic logic [63:0] dat_word(logic [3:0] opcode, logic [11:0] txnid);
    logic [63:0] w;
    w = 64'($urandom) << 32 | 64'($urandom);
    w[DAT_OPCODE_LO +: DAT_OPCODE_W] = opcode;
    w[DAT_TXNID_LO +: DAT_TXNID_W] = txnid;
    return w;
  endfunction

  // one cycle of random stimulus, applied to the model at the same edge as the design
  int create_percent;

  task automatic stimulus();
    int rsp_entry;
    int dat_entry;
    bit rsp_hit [TRK_ENTRIES];
    bit dat_hit [TRK_ENTRIES];
    bit ack_hit [TRK_ENTRIES];
    idle_inputs();
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      cur_snoops[e] = m_snoops[e];
      cur_data[e] = m_data[e];
      cur_line_held[e] = m_line_held[e];
      cur_waiting[e] = m_waiting[e];
      cur_pending[e] = m_done_pending[e];
    end
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      rsp_hit[e] = late_rsp[e];
      dat_hit[e] = late_dat[e];
      ack_hit[e] = late_ack[e];
      if (rsp_hit[e]) m_snoops[e]--;
      if (dat_hit[e]) begin
        m_snoops[e]--;
        m_data[e] = 1;
      end
      if (ack_hit[e]) m_compack[e] = 0;
      late_rsp[e] = 0;
      late_dat[e] = 0;
      late_ack[e] = 0;
    end
    exp_rsp_drop_next = 0;
    exp_dat_drop_next = 0;

    // creations, up to two per bank, only in entries that are free and whose free pulse was seen
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 2; k++) begin
        if (($urandom % 100) < create_percent) begin
          int local_id;
          int e;
          local_id = $urandom % 8;
          e = b * 8 + local_id;
          if (!m_valid[e] && !m_free_pending[e] && !(k == 1 && res_trk0_valid[b] && res_trk0_id[b] == 3'(local_id))) begin
            m_valid[e] = 1;
            m_snoops[e] = $urandom % 4;
            m_compack[e] = ($urandom % 2) == 1 || m_snoops[e] == 0;
            s_snoops[e] = m_snoops[e];
            s_compack[e] = m_compack[e];
            m_line_valid[e] = ($urandom % 2) == 1;
            m_line[e] = $urandom % 16;
            m_data[e] = 0;
            m_line_held[e] = m_line_valid[e];
            m_line_done[e] = 0;
            m_waiting[e] = k == 0 && m_snoops[e] != 0 && ($urandom % 2) == 1;
            if (m_waiting[e]) begin
              m_compack[e] = 1;
              s_compack[e] = 1;
              waits_created++;
            end
            // a back-invalidation never waits for a CompAck
            if (k == 1) begin
              m_snoops[e] = 1 + $urandom % 3;
              s_snoops[e] = m_snoops[e];
              m_compack[e] = 0;
              s_compack[e] = 0;
              m_waiting[e] = 0;
            end
            // a clean or invalidate request with its own victim read: data certain, no CompAck
            m_victim[e] = k == 0 && ($urandom % 4) == 0;
            if (m_victim[e]) begin
              m_line_valid[e] = 1;
              m_line_held[e] = 1;
              m_data[e] = 1;
              m_waiting[e] = 1;
              m_compack[e] = 0;
              s_compack[e] = 0;
              waits_created++;
            end
            m_set[e] = $urandom % 256;
            m_tag[e] = $urandom % (1 << 26);
            for (int r = 0; r < RANGES; r++) m_mark[e][r] = 0;
            if (k == 0) begin
              res_trk0_valid[b] = 1'b1;
              res_trk0_id[b] = 3'(local_id);
              res_trk0_set[b] = 8'(m_set[e]);
              res_trk0_tag[b] = 26'(m_tag[e]);
              res_trk0_snoops[b] = 5'(m_snoops[e]);
              res_trk0_compack[b] = m_compack[e];
              res_trk0_wait[b] = m_waiting[e];
              res_trk0_line_valid[b] = m_line_valid[e];
              res_trk0_line[b] = 4'(m_line[e]);
              res_trk0_victim[b] = m_victim[e];
            end else begin
              res_trk1_valid[b] = 1'b1;
              res_trk1_id[b] = 3'(local_id);
              res_trk1_set[b] = 8'(m_set[e]);
              res_trk1_tag[b] = 26'(m_tag[e]);
              res_trk1_snoops[b] = 5'(m_snoops[e]);
              res_trk1_line_valid[b] = m_line_valid[e];
              res_trk1_line[b] = 4'(m_line[e]);
            end
            // the entry exists from the next cycle on
            m_valid[e] = 0;
            pending_create[e] = 1;
          end
        end
      end
    end

    // one response flit and one data flit, to entries created at least a cycle ago
    rsp_entry = $urandom % TRK_ENTRIES;
    if (m_valid[rsp_entry] && ($urandom % 100) < 60) begin
      if (s_snoops[rsp_entry] > 0 && ($urandom % 3) != 0) begin
        rsp_valid = 1'b1;
        rsp_flit = rsp_word(($urandom % 2) ? OP_SNPRESP : OP_SNPRESPFWDED,
                            {1'b0, 5'(rsp_entry), 6'($urandom)});
        late_rsp[rsp_entry] = 1;
        s_snoops[rsp_entry]--;
      end else if (s_compack[rsp_entry]) begin
        rsp_valid = 1'b1;
        rsp_flit = rsp_word(OP_COMPACK, {7'($urandom), 5'(rsp_entry)});
        late_ack[rsp_entry] = 1;
        s_compack[rsp_entry] = 0;
      end
    end else if (($urandom % 100) < 10) begin
      // traffic that the tracker must ignore or count as dropped
      logic [4:0] opcode;
      opcode = 5'($urandom);
      if (opcode == OP_SNPRESP || opcode == OP_SNPRESPFWDED || opcode == OP_COMPACK) opcode = OP_COMP;
      rsp_valid = 1'b1;
      rsp_flit = rsp_word(opcode, 12'($urandom));
      exp_rsp_drop_next = !(opcode == 5'd0 || opcode == OP_COMP);
    end
    dat_entry = $urandom % TRK_ENTRIES;
    if (m_valid[dat_entry] && s_snoops[dat_entry] > 0 && ($urandom % 100) < 40) begin
      dat_valid = 1'b1;
      dat_header = dat_word(($urandom % 2) ? OP_SNPRESPDATA : OP_SNPRESPDATAFWDED,
                            {1'b0, 5'(dat_entry), 6'($urandom)});
      late_dat[dat_entry] = 1;
      s_snoops[dat_entry]--;
    end else if (($urandom % 100) < 10) begin
      logic [3:0] opcode;
      opcode = 4'($urandom);
      if (opcode == OP_SNPRESPDATA || opcode == OP_SNPRESPDATAFWDED) opcode = OP_COPYBACKWRDATA;
      dat_valid = 1'b1;
      dat_header = dat_word(opcode, 12'($urandom));
      exp_dat_drop_next = !(opcode == 4'd0 || opcode == OP_COPYBACKWRDATA);
    end

    // range marks now and then
    if (($urandom % 100) < 3) begin
      mark = 4'(1 << ($urandom % 4));
      for (int e = 0; e < TRK_ENTRIES; e++) begin
        for (int r = 0; r < RANGES; r++) begin
          if (mark[r] && m_valid[e]) m_mark[e][r] = 1;
        end
      end
    end

    // a data line is released when the last snoop answer came without data
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (m_valid[e] && rsp_hit[e] && m_snoops[e] == 0 && m_line_valid[e] && !m_data[e]) begin
        exp_release_next = 1;
        exp_release_line_next = (e / 8) * 16 + m_line[e];
        m_line_done[e] = 1;
      end
    end

    // memory completions of snoop data, and frees of lines released without data
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (m_valid[e] && cur_line_held[e] && (cur_data[e] || m_line_done[e]) && ($urandom % 100) < 15) begin
        line_free[e / 8][m_line[e]] = 1'b1;
      end
    end
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (m_valid[e] && m_line_valid[e] && line_free[e / 8][m_line[e]]) m_line_held[e] = 0;
    end

    // SNOOPS_DONE: the merge takes the offered one now and then, when it holds none, and puts the one it holds
    // on tagres after a random wait
    cur_held = m_held;
    cur_held_entry = m_held_entry;
    done_held = m_held;
    done_take = done_valid && !m_held && ($urandom % 100) < 50;
    if (done_take) begin
      m_held = 1;
      m_held_entry = int'(done_entry);
    end else if (m_held && ($urandom % 100) < 30) begin
      m_held = 0;
    end
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      bit taken;
      taken = done_take && done_entry == 5'(e);
      if (cur_waiting[e] && cur_snoops[e] == 0 && !(cur_data[e] && cur_line_held[e])) begin
        m_waiting[e] = 0;
        m_done_pending[e] = 1;
        if (cur_data[e]) dones_after_data++;
      end else if (taken) begin
        m_done_pending[e] = 0;
        dones++;
      end
    end
    exp_done_valid_next = 0;
    exp_done_entry_next = 0;
    for (int e = TRK_ENTRIES - 1; e >= 0; e--) begin
      if (cur_pending[e] && !(done_take && done_entry == 5'(e))) begin
        exp_done_valid_next = 1;
        exp_done_entry_next = e;
      end
    end

    // completions of this cycle; an entry that owes a SNOOPS_DONE stays until it has left the merge
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      exp_free_next[e] = 0;
      if (m_valid[e] && cur_held && cur_held_entry == e) holds_seen++;
      if (m_valid[e] && m_snoops[e] == 0 && !m_compack[e] && !cur_waiting[e] && !cur_pending[e]
          && !(cur_held && cur_held_entry == e)) begin
        exp_free_next[e] = 1;
        m_valid[e] = 0;
        for (int r = 0; r < RANGES; r++) m_mark[e][r] = 0;
      end
    end
  endtask

  bit exp_free_next [TRK_ENTRIES];
  bit cur_held;
  int cur_held_entry;
  bit exp_release_next;
  int exp_release_line_next;
  bit exp_rsp_drop_next;
  bit exp_dat_drop_next;
  bit pending_create [TRK_ENTRIES];

  task automatic check_outputs();
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (trk_free[e / 8][e % 8] !== exp_free[e]) begin
        $display("ERROR cycle %0d entry %0d free %0b expected %0b", cycle, e, trk_free[e / 8][e % 8], exp_free[e]);
        errors++;
      end
      if (trk_valid[e] !== m_valid[e]) begin
        $display("ERROR cycle %0d entry %0d valid %0b expected %0b", cycle, e, trk_valid[e], m_valid[e]);
        errors++;
      end
      if (m_valid[e] && (trk_set[e] != 8'(m_set[e]) || trk_tag[e] != 26'(m_tag[e])
                         || trk_compack[e] != m_compack[e])) begin
        $display("ERROR cycle %0d entry %0d line or compack wrong", cycle, e);
        errors++;
      end
      if (trk_snooping[e] !== (m_valid[e] && m_snoops[e] != 0)) begin
        $display("ERROR cycle %0d entry %0d snooping %0b", cycle, e, trk_snooping[e]);
        errors++;
      end
      completions += int'(exp_free[e]);
    end
    if (release_valid !== exp_release || (exp_release && release_line != 6'(exp_release_line))) begin
      $display("ERROR cycle %0d release %0b/%0d expected %0b/%0d", cycle, release_valid, release_line,
               exp_release, exp_release_line);
      errors++;
    end
    releases += int'(exp_release);
    if (done_valid !== exp_done_valid || (exp_done_valid && done_entry != 5'(exp_done_entry))) begin
      $display("ERROR cycle %0d SNOOPS_DONE %0b/%0d expected %0b/%0d", cycle, done_valid, done_entry,
               exp_done_valid, exp_done_entry);
      errors++;
    end
    if (rsp_dropped !== exp_rsp_drop || dat_dropped !== exp_dat_drop) begin
      $display("ERROR cycle %0d dropped %0b%0b expected %0b%0b", cycle, rsp_dropped, dat_dropped,
               exp_rsp_drop, exp_dat_drop);
      errors++;
    end
    for (int r = 0; r < RANGES; r++) begin
      bit any;
      any = 0;
      for (int e = 0; e < TRK_ENTRIES; e++) any |= m_mark[e][r] && m_valid[e];
      if (marked[r] !== any) begin
        $display("ERROR cycle %0d marked[%0d] %0b expected %0b", cycle, r, marked[r], any);
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    completions = 0;
    releases = 0;
    cycle = 0;
    idle_inputs();
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      m_valid[e] = 0;
      exp_free[e] = 0;
      pending_create[e] = 0;
      m_free_pending[e] = 0;
      m_waiting[e] = 0;
      m_line_held[e] = 0;
      m_line_done[e] = 0;
      m_done_pending[e] = 0;
      m_snoops[e] = 0;
      m_data[e] = 0;
    end
    exp_done_valid = 0;
    exp_done_entry = 0;
    m_held = 0;
    m_held_entry = 0;
    holds_seen = 0;
    dones = 0;
    waits_created = 0;
    dones_after_data = 0;
    exp_release = 0;
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      late_rsp[e] = 0;
      late_dat[e] = 0;
      late_ack[e] = 0;
    end
    exp_rsp_drop = 0;
    exp_dat_drop = 0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    for (int phase = 0; phase < 3; phase++) begin
      create_percent = (phase == 0) ? 10 : (phase == 1) ? 40 : 90;
      for (int i = 0; i < 20000; i++) begin
        @(negedge clk);
        cycle++;
        check_outputs();
        // free pulses seen: the bank may reuse the id from now on
        for (int e = 0; e < TRK_ENTRIES; e++) begin
          if (exp_free[e]) m_free_pending[e] = 0;
        end
        for (int e = 0; e < TRK_ENTRIES; e++) exp_free_next[e] = 0;
        exp_release_next = 0;
        stimulus();
        @(posedge clk);
        #1;
        for (int e = 0; e < TRK_ENTRIES; e++) begin
          if (pending_create[e]) begin
            m_valid[e] = 1;
            pending_create[e] = 0;
          end
          exp_free[e] = exp_free_next[e];
          if (exp_free_next[e]) m_free_pending[e] = 1;
        end
        exp_release = exp_release_next;
        exp_done_valid = exp_done_valid_next;
        exp_done_entry = exp_done_entry_next;
        exp_release_line = exp_release_line_next;
        exp_rsp_drop = exp_rsp_drop_next;
        exp_dat_drop = exp_dat_drop_next;
      end
    end

    // reset in the middle of traffic clears every entry
    rst_n = 1'b0;
    idle_inputs();
    m_held = 0;
    repeat (16) @(negedge clk);
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (trk_valid[e] !== 1'b0) begin
        $display("ERROR entry %0d valid after reset", e);
        errors++;
      end
    end

    if (errors == 0 && completions > 5000 && releases > 100 && dones > 1000 && dones_after_data > 100
        && holds_seen > 1000) begin
      $display("PASS tb_line_tracker completions %0d releases %0d snoops done %0d (after data %0d) of %0d waiting grants, %0d entry cycles held in the merge",
               completions, releases, dones, dones_after_data, waits_created, holds_seen);
    end else begin
      $display("FAIL tb_line_tracker errors %0d completions %0d releases %0d snoops done %0d (after data %0d) held %0d",
               errors, completions, releases, dones, dones_after_data, holds_seen);
    end
    $finish;
  end

endmodule
