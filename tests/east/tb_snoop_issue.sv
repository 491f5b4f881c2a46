module tb_snoop_issue;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic [5:0]            strap_hn_id = 6'h0b;
  logic                  snp_valid [BANKS];
  logic [4:0]            snp_opcode [BANKS];
  logic [SET_W-1:0]      snp_set [BANKS];
  logic [TAG_W-1:0]      snp_tag [BANKS];
  logic [RNF-1:0]        snp_targets [BANKS];
  logic [2:0]            snp_trk [BANKS];
  logic                  snp_line_valid [BANKS];
  logic [3:0]            snp_line [BANKS];
  logic                  snp_ready [BANKS];
  logic                  trk_valid [TRK_ENTRIES];
  logic [SET_W-1:0]      trk_set [TRK_ENTRIES];
  logic [TAG_W-1:0]      trk_tag [TRK_ENTRIES];
  logic                  trk_compack [TRK_ENTRIES];
  logic                  trk_snooping [TRK_ENTRIES];
  logic                  credit_available;
  logic                  credit_take;
  logic                  flit_valid;
  logic [SNP_FLIT_W-1:0] flit;

  snoop_issue dut (.*);

  typedef struct {
    logic [4:0]  opcode;
    logic [7:0]  set;
    logic [25:0] tag;
    logic [15:0] targets;
    logic [2:0]  trk;
    logic        line_valid;
    logic [3:0]  line;
  } entry_t;

  entry_t queue [BANKS][$];
  int     pop_timer [BANKS][$];
  bit     trk_used [TRK_ENTRIES];
  logic [15:0] sent_targets [TRK_ENTRIES];
  int     last_target [TRK_ENTRIES];
  int     errors;
  int     flits;
  int     entries_done;
  int     blocked_seen;
  int     cycle;
  int     current;
  bit     blocked_prev [TRK_ENTRIES];
  bit     popped [TRK_ENTRIES];
  int     idle [TRK_ENTRIES];
  int     answers_left [TRK_ENTRIES];
  int     sent_unanswered [TRK_ENTRIES];
  int     answer_timer [$];
  int     answer_entry [$];
  int     unanswered_waits;
  logic [BANKS-1:0] bank_enable;

  // lines are drawn from a small pool so that entries collide
  function automatic logic [33:0] pool_line();
    int k;
    k = $urandom % 6;
    return {26'h1000 + 26'(k), 8'(k * 3)};
  endfunction

  task automatic drive();
    for (int b = 0; b < BANKS; b++) begin
      // new queue entries
      if (queue[b].size() < 4 && bank_enable[b] && ($urandom % 100) < 20) begin
        int id;
        id = $urandom % 8;
        // the bank gives a freed entry out again only some cycles after its completion
        if (!trk_used[b * 8 + id] && idle[b * 8 + id] > 4) begin
          entry_t e;
          logic [33:0] l;
          l = pool_line();
          e.opcode = ($urandom % 2) ? OP_SNPSHARED : OP_SNPMAKEINVALID;
          e.tag = l[33:8];
          e.set = l[7:0];
          e.targets = 16'($urandom);
          if (($urandom % 8) == 0) e.targets = 16'h8001;
          e.trk = 3'(id);
          e.line_valid = ($urandom % 2) == 1;
          e.line = 4'($urandom);
          queue[b].push_back(e);
          trk_used[b * 8 + id] = 1;
          popped[b * 8 + id] = 0;
          answers_left[b * 8 + id] = $countones(e.targets);
          sent_unanswered[b * 8 + id] = 0;
          trk_snooping[b * 8 + id] = e.targets != '0;
          sent_targets[b * 8 + id] = '0;
          last_target[b * 8 + id] = -1;
          // the entry itself in the tracker, without a CompAck
          trk_valid[b * 8 + id] = 1'b1;
          trk_set[b * 8 + id] = e.set;
          trk_tag[b * 8 + id] = e.tag;
          // a grant that also snoops waits for its CompAck in the same entry; the guard keeps
          // such a grant from following an outstanding snoop of its line
          trk_compack[b * 8 + id] = ($urandom % 4) == 0;
          for (int k = 0; k < queue[b].size() - 1; k++) begin
            if (queue[b][k].set == e.set && queue[b][k].tag == e.tag) trk_compack[b * 8 + id] = 1'b0;
          end
        end
      end
      snp_valid[b] = queue[b].size() != 0;
      if (snp_valid[b]) begin
        snp_opcode[b] = queue[b][0].opcode;
        snp_set[b] = queue[b][0].set;
        snp_tag[b] = queue[b][0].tag;
        snp_targets[b] = queue[b][0].targets;
        snp_trk[b] = queue[b][0].trk;
        snp_line_valid[b] = queue[b][0].line_valid;
        snp_line[b] = queue[b][0].line;
      end
    end
    // grants waiting for a CompAck on pool lines, in tracker entries not used by snoops
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (!trk_used[e]) begin
        if (!trk_valid[e] && ($urandom % 100) < 2) begin
          logic [33:0] l;
          l = pool_line();
          trk_valid[e] = 1'b1;
          trk_compack[e] = 1'b1;
          trk_tag[e] = l[33:8];
          trk_set[e] = l[7:0];
        end else if (trk_valid[e] && ($urandom % 100) < 5) begin
          trk_valid[e] = 1'b0;
          trk_compack[e] = 1'b0;
        end
      end
    end
    credit_available = ($urandom % 100) < 70;
  endtask

  function automatic bit conflicting(int g);
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      if (e != g && trk_valid[e] && (trk_compack[e] || sent_unanswered[e] != 0) && e / 8 == g / 8
          && trk_set[e] == trk_set[g] && trk_tag[e] == trk_tag[g]) return 1;
    end
    return 0;
  endfunction

  // a snoop answered from one to twelve cycles after it was sent
  task automatic answers();
    for (int i = 0; i < answer_timer.size(); i++) answer_timer[i]--;
    for (int i = answer_timer.size() - 1; i >= 0; i--) begin
      if (answer_timer[i] <= 0) begin
        int g;
        g = answer_entry[i];
        answer_timer.delete(i);
        answer_entry.delete(i);
        sent_unanswered[g]--;
        answers_left[g]--;
        trk_snooping[g] = answers_left[g] != 0;
      end
    end
  endtask

  // head entries that wait only because another entry of their line has snoops unanswered
  task automatic count_waits();
    for (int b = 0; b < BANKS; b++) begin
      if (queue[b].size() != 0) begin
        int g;
        g = b * 8 + int'(queue[b][0].trk);
        if (sent_targets[g] == '0 && queue[b][0].targets != '0) begin
          for (int e = 0; e < TRK_ENTRIES; e++) begin
            if (e != g && trk_valid[e] && !trk_compack[e] && sent_unanswered[e] != 0 && e / 8 == b
                && trk_set[e] == trk_set[g] && trk_tag[e] == trk_tag[g]) begin
              unanswered_waits++;
              break;
            end
          end
        end
      end
    end
  endtask

  task automatic check();
    if (flit_valid) begin
      int g;
      int b;
      int t;
      entry_t e;
      logic [35:0] page;
      g = int'(flit[SNP_TXNID_LO + 6 +: 5]);
      b = g / 8;
      t = int'(flit[SNP_TGTID_LO +: 7]);
      flits++;
      if (!credit_available || !credit_take) begin
        $display("ERROR cycle %0d flit without credit", cycle);
        errors++;
      end
      if (queue[b].size() == 0 || int'(queue[b][0].trk) != g % 8) begin
        $display("ERROR cycle %0d flit for entry %0d that is not a queue head", cycle, g);
        errors++;
      end else begin
        e = queue[b][0];
        page = {e.tag, e.set, 2'(b)};
        if (current >= 0 && current != g) begin
          $display("ERROR cycle %0d entries interleaved", cycle);
          errors++;
        end
        current = g;
        if (!e.targets[t] || sent_targets[g][t] || t <= last_target[g]) begin
          $display("ERROR cycle %0d target %0d of entry %0d out of order or repeated", cycle, t, g);
          errors++;
        end
        sent_targets[g][t] = 1'b1;
        last_target[g] = t;
        sent_unanswered[g]++;
        answer_timer.push_back(2 + ($urandom % 12));
        answer_entry.push_back(g);
        if (blocked_prev[g] && conflicting(g)) begin
          $display("ERROR cycle %0d entry %0d sent while another entry of its line waits for CompAck or snoop answers", cycle, g);
          errors++;
        end
        if (flit[SNP_SRCID_LO +: 7] != {1'b1, strap_hn_id}
            || flit[SNP_TXNID_LO +: 12] != {1'b0, 5'(g), e.line_valid ? {2'(b), e.line} : 6'd0}
            || flit[SNP_OPCODE_LO +: 5] != e.opcode
            || flit[SNP_ADDR_LO +: 42] != {page, line_offset(page, strap_hn_id)}
            || flit[95:92] != 4'd0
            || flit[SNP_FWDNID_LO +: 7] != 7'd0
            || flit[SNP_FWDTXNID_LO +: 12] != 12'd0) begin
          $display("ERROR cycle %0d flit fields %h", cycle, flit);
          errors++;
        end
      end
    end
    for (int e = 0; e < TRK_ENTRIES; e++) blocked_prev[e] = conflicting(e);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        if (snp_ready[b]) begin
          int g;
          g = b * 8 + int'(queue[b][0].trk);
          if (sent_targets[g] != queue[b][0].targets) begin
            $display("ERROR cycle %0d entry %0d popped with targets %h of %h", cycle, g, sent_targets[g], queue[b][0].targets);
            errors++;
          end
          pop_timer[b].push_back(1 + ($urandom % 6));
          current = -1;
        end
      end
    end
  end

  task automatic bank_pops();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < pop_timer[b].size(); i++) pop_timer[b][i]--;
      while (pop_timer[b].size() != 0 && pop_timer[b][0] <= 0) begin
        entry_t e;
        e = queue[b].pop_front();
        void'(pop_timer[b].pop_front());
        popped[b * 8 + e.trk] = 1;
        entries_done++;
      end
    end
    // the tracker entry completes once its snoops are answered
    for (int g = 0; g < TRK_ENTRIES; g++) begin
      idle[g] = trk_used[g] ? 0 : idle[g] + 1;
      if (trk_used[g] && popped[g] && answers_left[g] == 0) begin
        trk_used[g] = 0;
        trk_valid[g] = 1'b0;
        trk_compack[g] = 1'b0;
      end
    end
  endtask

  initial begin
    errors = 0;
    flits = 0;
    entries_done = 0;
    cycle = 0;
    current = -1;
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      trk_used[e] = 0;
      trk_valid[e] = 1'b0;
      trk_compack[e] = 1'b0;
      trk_snooping[e] = 1'b0;
      answers_left[e] = 0;
      sent_unanswered[e] = 0;
      popped[e] = 0;
      idle[e] = 0;
      trk_set[e] = '0;
      trk_tag[e] = '0;
      blocked_prev[e] = 0;
    end
    for (int b = 0; b < BANKS; b++) snp_valid[b] = 1'b0;
    credit_available = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 60000; i++) begin
      @(negedge clk);
      cycle++;
      // all banks, then one bank alone, so that a bank's own head follows itself
      bank_enable = (i < 30000) ? 4'b1111 : 4'(1 << ((i / 5000) % 4));
      answers();
      bank_pops();
      drive();
      count_waits();
      #1;
      check();
    end
    if (errors == 0 && entries_done > 1000 && flits > 5000 && unanswered_waits > 100) begin
      $display("PASS tb_snoop_issue entries %0d flits %0d waits for answers %0d", entries_done, flits, unanswered_waits);
    end else begin
      $display("FAIL tb_snoop_issue errors %0d entries %0d flits %0d waits for answers %0d", errors, entries_done, flits, unanswered_waits);
    end
    $finish;
  end

endmodule
