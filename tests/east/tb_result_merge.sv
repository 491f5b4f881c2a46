module tb_result_merge;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic                res_valid [BANKS];
  logic                res_request [BANKS];
  logic [3:0]          res_seq [BANKS];
  logic [TAGRES_W-1:0] res_tagres [BANKS];
  logic                retry_valid;
  logic [3:0]          retry_seq;
  logic [TAGRES_W-1:0] retry_tagres;
  logic                wb_valid [BANKS];
  logic [TAGRES_W-1:0] wb_tagres [BANKS];
  logic                wb_ready [BANKS];
  logic                tagres_valid;
  logic [TAGRES_W-1:0] tagres_data;
  logic                req_retired;
  logic [3:0]          retired_seq;
  logic                done_valid;
  logic [4:0]          done_entry;
  logic                done_take;
  logic                done_held;
  logic                credit_valid;
  logic [6:0]          credit_srcid;
  logic                credit_busy;
  logic                retired_bounce;
  logic [15:0]         outstanding = '0;

  result_merge dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .done_held    (done_held),
    .credit_valid (credit_valid),
    .credit_srcid (credit_srcid),
    .credit_busy  (credit_busy),
    .tagres_valid (tagres_valid),
    .tagres_data  (tagres_data),
    .req_retired  (req_retired),
    .retired_seq  (retired_seq),
    .retired_bounce (retired_bounce)
  );

  // request results carry a serial number in the TxnID field for checking
  int unsigned serial;
  int unsigned in_flight;
  int          expected [$];
  // bank and cycle of presentation of every request result not yet out, by serial
  int          result_bank [int];
  int          result_cycle [int];
  bit          result_bounce [int];
  logic [3:0]  result_seq [int];
  // SNOOPS_DONE results offered by the tracker, and those taken but not yet out
  int          done_queue [$];
  bit          done_out_pending [32];
  int          done_percent;
  int          dones_out;
  int          forced_held_by_own_bank;
  int          forced_passed_other_bank;
  int          errors;
  int          cycle;
  int          max_victim_wait;
  int          requests_out;
  int          victims_out;
  int          latency_checks;
  int          bounces_out;
  int          done_taken_at [32];

  // CREDIT results: one waits in the guard, and the merge holds one from its take until it leaves
  int          credit_percent;
  int          bounce_percent;
  bit          guard_credit;
  logic [6:0]  guard_credit_srcid;
  int          guard_queued_at;
  int          next_credit_srcid;
  logic [6:0]  merge_credit_srcid [$];
  int          merge_credit_taken [$];
  int          credits_out;
  int          credits_forced;
  int          credits_passed_requests;
  int          credits_behind_dones;
  int          credits_ahead_of_victims;
  int          dones_left_at;
  int          last_credit_waited;
  int          last_credit_cycle;
  bit          last_credit_passed;

  // per bank pending request results, in stamp order
  int          pending_serial [BANKS][$];
  logic [3:0]  pending_seq [BANKS][$];

  // per bank victim queue, line ids unique, popped POP_DELAY cycles after wb_ready
  int          victim_line [BANKS][$];
  int          victim_since [BANKS];
  int          pop_timer [BANKS][$];
  int          next_line;
  int          victim_sent_at [64];
  int          victim_expected_bank [64];
  bit          victim_pending_line [64];

  int          load_percent;
  int          victim_percent;
  int          decide_percent;
  int          pop_delay;

  function automatic logic [TAGRES_W-1:0] request_word(int s, logic [3:0] q, int bank,
                                                       logic [3:0] kind = TR_DATA_MEM);
    logic [TAGRES_W-1:0] w;
    w = '0;
    w[TR_KIND_LO +: 4] = kind;
    w[TR_BANK_LO +: 2] = 2'(bank);
    w[TR_TXNID_LO +: 12] = 12'(s);
    w[TR_DBID_LO +: 4] = q;
    return w;
  endfunction

  function automatic logic [TAGRES_W-1:0] victim_word(int line);
    logic [TAGRES_W-1:0] w;
    w = '0;
    w[TR_KIND_LO +: 4] = TR_VICTIM_READ;
    w[TR_LINE_LO +: 6] = 6'(line);
    return w;
  endfunction

  logic [3:0] next_seq;

  task automatic drive_cycle();
    int order_serial [$];
    logic [3:0] order_seq [$];

    for (int b = 0; b < BANKS; b++) begin
      res_valid[b] = 1'b0;
      res_request[b] = 1'b0;
    end
    retry_valid = 1'b0;

    // stamp new requests
    if (!outstanding[4'(next_seq - 4'd8)] && ($urandom % 100) < load_percent) begin
      int target;
      target = $urandom % (BANKS + 1);
      if (target == BANKS) begin
        // retried at once
        retry_valid = 1'b1;
        retry_seq = next_seq;
        retry_tagres = request_word(serial, next_seq, $urandom % BANKS);
        result_bank[serial] = int'(retry_tagres[TR_BANK_LO +: 2]);
        result_cycle[serial] = cycle;
        result_bounce[serial] = 1'b0;
        result_seq[serial] = next_seq;
        order_serial.push_back(serial);
        order_seq.push_back(next_seq);
      end else begin
        pending_serial[target].push_back(serial);
        pending_seq[target].push_back(next_seq);
      end
      outstanding[next_seq] = 1'b1;
      serial++;
      next_seq++;
      in_flight++;
    end

    // bank decisions, oldest first in each bank
    for (int b = 0; b < BANKS; b++) begin
      if (pending_serial[b].size() != 0 && ($urandom % 100) < decide_percent) begin
        bit bounce;
        bounce = ($urandom % 100) < bounce_percent;
        res_valid[b] = 1'b1;
        res_request[b] = 1'b1;
        res_seq[b] = pending_seq[b][0];
        res_tagres[b] = request_word(pending_serial[b][0], pending_seq[b][0], b,
                                     bounce ? TR_BOUNCE : TR_DATA_MEM);
        result_bank[pending_serial[b][0]] = b;
        result_cycle[pending_serial[b][0]] = cycle;
        result_bounce[pending_serial[b][0]] = bounce;
        result_seq[pending_serial[b][0]] = pending_seq[b][0];
        order_serial.push_back(pending_serial[b][0]);
        order_seq.push_back(pending_seq[b][0]);
        void'(pending_serial[b].pop_front());
        void'(pending_seq[b].pop_front());
      end else if (($urandom % 100) < 10) begin
        // a probe decision, no tag result
        res_valid[b] = 1'b1;
        res_request[b] = 1'b0;
        res_seq[b] = 4'($urandom);
        res_tagres[b] = '1;
      end
    end

    // expected order within the cycle: older stamp first (serial order is stamp order)
    order_serial.sort();
    foreach (order_serial[i]) expected.push_back(order_serial[i]);

    // victim queues
    for (int b = 0; b < BANKS; b++) begin
      if (victim_line[b].size() < 3 && ($urandom % 100) < victim_percent) begin
        int line;
        line = b * 16 + (next_line % 16);
        next_line++;
        if (!victim_pending_line[line]) begin
          victim_pending_line[line] = 1'b1;
          victim_line[b].push_back(line);
          victim_expected_bank[line] = b;
        end
      end
      wb_valid[b] = (victim_line[b].size() != 0);
      wb_tagres[b] = wb_valid[b] ? victim_word(victim_line[b][0]) : '1;
      if (wb_valid[b]) wb_tagres[b][TR_BANK_LO +: 2] = 2'(b);
    end

    // SNOOPS_DONE results of distinct tracker entries
    if (done_queue.size() < 4 && ($urandom % 100) < done_percent) begin
      int e;
      e = $urandom % 32;
      if (!done_out_pending[e]) begin
        bit queued;
        queued = 0;
        foreach (done_queue[i]) queued |= done_queue[i] == e;
        if (!queued) done_queue.push_back(e);
      end
    end
    done_valid = done_queue.size() != 0;
    done_entry = done_valid ? 5'(done_queue[0]) : 5'($urandom);

    // the guard queues a CREDIT when none waits in it, at most one in two cycles
    if (!guard_credit && cycle >= guard_queued_at + 2 && ($urandom % 100) < credit_percent) begin
      guard_credit = 1'b1;
      guard_credit_srcid = 7'(next_credit_srcid);
      guard_queued_at = cycle;
      next_credit_srcid++;
    end
    credit_valid = guard_credit;
    credit_srcid = guard_credit ? guard_credit_srcid : 7'($urandom);
  endtask

  // A CREDIT taken at the edge of cycle t has waited 16 cycles in the merge at the edge of t + 16, is
  // chosen at the next edge and is seen on tagres by the check at t + 18.
  localparam int CREDIT_FORCED_LATENCY = 18;

  // a forced result must not leave while a request result of its own bank, already inside the
  // merge when the choice was made, is still to come out
  task automatic check_not_passed(int bank, string what);
    bit passed_other;
    passed_other = 0;
    foreach (expected[i]) begin
      if (result_cycle[expected[i]] <= cycle - 2) begin
        if (result_bank[expected[i]] == bank) begin
          $display("ERROR cycle %0d %s of bank %0d passed request result %0d of its own bank", cycle,
                   what, bank, expected[i]);
          errors++;
        end else begin
          passed_other = 1;
        end
      end
    end
    forced_passed_other_bank += int'(passed_other);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      bit held_model;
      cycle <= cycle + 1;
      // the tracker keeps an entry until its SNOOPS_DONE is on tagres, by done_held
      held_model = 1'b0;
      for (int e = 0; e < 32; e++) begin
        held_model |= done_out_pending[e] && !(tagres_valid && tagres_data[TR_KIND_LO +: 4] == TR_SNOOPS_DONE
                                               && tagres_data[TR_DBID_LO +: 5] == 5'(e));
      end
      if (done_held !== held_model) begin
        $display("ERROR cycle %0d done_held %0b while a taken SNOOPS_DONE is %0s", cycle, done_held,
                 held_model ? "still in the merge" : "out or none");
        errors++;
      end
      if (done_take) begin
        if (!done_valid || done_queue.size() == 0) begin
          $display("ERROR cycle %0d SNOOPS_DONE taken while none offered", cycle);
          errors++;
        end else begin
          done_out_pending[done_queue[0]] = 1'b1;
          done_taken_at[done_queue[0]] = cycle;
          void'(done_queue.pop_front());
        end
      end
      if (req_retired && retired_bounce) begin
        if (tagres_valid) begin
          $display("ERROR cycle %0d bounce retired with tagres_valid high", cycle);
          errors++;
        end
        if (expected.size() == 0 || !result_bounce[expected[0]] || result_seq[expected[0]] != retired_seq) begin
          $display("ERROR cycle %0d bounce of seq %0d retired out of order", cycle, retired_seq);
          errors++;
        end else begin
          result_bank.delete(expected[0]);
          result_cycle.delete(expected[0]);
          void'(expected.pop_front());
        end
        bounces_out++;
      end else if (req_retired && !tagres_valid) begin
        $display("ERROR cycle %0d request retired without a tag result", cycle);
        errors++;
      end
      if (tagres_valid && tagres_data[TR_KIND_LO +: 4] == TR_CREDIT) begin
        logic [TAGRES_W-1:0] w;
        w = '0;
        w[TR_KIND_LO +: 4] = TR_CREDIT;
        w[TR_SRCID_LO +: 7] = merge_credit_srcid.size() != 0 ? merge_credit_srcid[0] : 7'd0;
        if (merge_credit_taken.size() == 0 || tagres_data != w) begin
          $display("ERROR cycle %0d CREDIT %h not taken or malformed", cycle, tagres_data);
          errors++;
        end else begin
          int waited;
          bit passed_request;
          bit passed_done;
          bit victim_waiting;
          waited = cycle - merge_credit_taken[0];
          // a forced SNOOPS_DONE in the cycle before may take the CREDIT's forced slot
          if (waited > CREDIT_FORCED_LATENCY + int'(dones_left_at == cycle - 1)) begin
            $display("ERROR cycle %0d CREDIT out %0d cycles after its take", cycle, waited);
            errors++;
          end
          passed_request = 0;
          foreach (expected[i]) passed_request |= result_cycle[expected[i]] <= cycle - 2;
          passed_done = 0;
          for (int e = 0; e < 32; e++) passed_done |= done_out_pending[e] && done_taken_at[e] <= cycle - 2;
          if (waited < CREDIT_FORCED_LATENCY && passed_request) begin
            $display("ERROR cycle %0d CREDIT ahead of a request result before its 16 cycles", cycle);
            errors++;
          end
          if (waited < CREDIT_FORCED_LATENCY && passed_done) begin
            $display("ERROR cycle %0d CREDIT ahead of a SNOOPS_DONE before its 16 cycles", cycle);
            errors++;
          end
          victim_waiting = 0;
          for (int b = 0; b < BANKS; b++)
            victim_waiting |= victim_line[b].size() != 0 && victim_sent_at[victim_line[b][0]] < 0;
          credits_forced += int'(waited >= CREDIT_FORCED_LATENCY);
          last_credit_waited = waited;
          last_credit_cycle = cycle;
          last_credit_passed = passed_request;
          credits_passed_requests += int'(passed_request);
          credits_ahead_of_victims += int'(victim_waiting);
          void'(merge_credit_srcid.pop_front());
          void'(merge_credit_taken.pop_front());
        end
        credits_out++;
      end else if (tagres_valid) begin
        if (tagres_data[TR_KIND_LO +: 4] == TR_SNOOPS_DONE) begin
          int e;
          logic [TAGRES_W-1:0] w;
          e = int'(tagres_data[TR_DBID_LO +: 5]);
          w = '0;
          w[TR_KIND_LO +: 4] = TR_SNOOPS_DONE;
          w[TR_BANK_LO +: 2] = 2'(e / 8);
          w[TR_DBID_LO +: 5] = 5'(e);
          w[TR_DBIDV_LO] = 1'b1;
          if (!done_out_pending[e] || tagres_data != w) begin
            $display("ERROR cycle %0d SNOOPS_DONE %h not taken or malformed", cycle, tagres_data);
            errors++;
          end
          done_out_pending[e] = 1'b0;
          check_not_passed(e / 8, "SNOOPS_DONE");
          dones_out++;
          dones_left_at = cycle;
          credits_behind_dones += int'(merge_credit_taken.size() != 0 && merge_credit_taken[0] <= cycle - 2);
        end else if (tagres_data[TR_KIND_LO +: 4] == TR_VICTIM_READ) begin
          int line;
          line = int'(tagres_data[TR_LINE_LO +: 6]);
          check_not_passed(line / 16, "victim read");
          if (!victim_pending_line[line] || victim_sent_at[line] >= 0) begin
            $display("ERROR cycle %0d victim line %0d sent twice or never queued", cycle, line);
            errors++;
          end
          victim_sent_at[line] = cycle;
          victims_out++;
        end else begin
          if (expected.size() == 0) begin
            $display("ERROR cycle %0d unexpected request result", cycle);
            errors++;
          end else begin
            if (result_bounce[expected[0]]) begin
              $display("ERROR cycle %0d bounce of serial %0d put on tagres", cycle, expected[0]);
              errors++;
            end
            if (int'(tagres_data[TR_TXNID_LO +: 12]) != (expected[0] % 4096)) begin
              $display("ERROR cycle %0d got serial %0d expected %0d", cycle,
                       tagres_data[TR_TXNID_LO +: 12], expected[0]);
              errors++;
            end
            result_bank.delete(expected[0]);
            result_cycle.delete(expected[0]);
            void'(expected.pop_front());
          end
          if (req_retired !== 1'b1) begin
            $display("ERROR cycle %0d request result without req_retired", cycle);
            errors++;
          end
          requests_out++;
        end
      end
      // the CREDIT that left in this cycle is off the model before the take is looked at
      if (credit_valid && !credit_busy) begin
        if (merge_credit_taken.size() != 0) begin
          $display("ERROR cycle %0d CREDIT taken while one waits in the merge", cycle);
          errors++;
        end
        merge_credit_srcid.push_back(credit_srcid);
        merge_credit_taken.push_back(cycle);
        guard_credit = 1'b0;
      end
      // a waiting victim read yields only to a request result, a SNOOPS_DONE or a CREDIT, and a waiting
      // SNOOPS_DONE only to a request result, a forced victim read or a forced CREDIT
      if (dut.vic_valid && !dut.send_victim && !(dut.send_head || dut.bypass || dut.send_done || dut.send_credit)) begin
        $display("ERROR cycle %0d victim read idles", cycle);
        errors++;
      end
      if (dut.dn_valid && !dut.send_done && !(dut.send_head || dut.bypass || dut.send_victim || dut.send_credit)) begin
        $display("ERROR cycle %0d SNOOPS_DONE idles", cycle);
        errors++;
      end
      if (dut.dn_force && dut.send_victim) begin
        $display("ERROR cycle %0d forced victim read ahead of a forced SNOOPS_DONE", cycle);
        errors++;
      end
      if (dut.dn_valid && dut.send_victim && !dut.vic_force) begin
        $display("ERROR cycle %0d victim read ahead of a SNOOPS_DONE", cycle);
        errors++;
      end
      // a CREDIT in the merge yields to request results, SNOOPS_DONE and forced victim reads only, and
      // among forced results it follows the SNOOPS_DONE and goes ahead of the victim read
      if (merge_credit_taken.size() != 0 && merge_credit_taken[0] <= cycle - 1) begin
        if (!dut.send_credit && !(dut.send_head || dut.bypass || dut.send_done || dut.send_victim)) begin
          $display("ERROR cycle %0d CREDIT idles", cycle);
          errors++;
        end
        if (dut.send_victim && !dut.vic_force) begin
          $display("ERROR cycle %0d victim read ahead of a CREDIT", cycle);
          errors++;
        end
        if (dut.send_victim && cycle - merge_credit_taken[0] >= CREDIT_FORCED_LATENCY - 1) begin
          $display("ERROR cycle %0d victim read ahead of a forced CREDIT", cycle);
          errors++;
        end
      end
      if (dut.dn_force && dut.send_credit) begin
        $display("ERROR cycle %0d CREDIT ahead of a forced SNOOPS_DONE", cycle);
        errors++;
      end
      if ((dut.vic_valid && dut.vic_wait >= 5'd16 && !dut.send_victim)
          || (dut.dn_valid && dut.dn_wait >= 5'd16 && !dut.send_done)) begin
        forced_held_by_own_bank++;
      end
      if (req_retired) begin
        in_flight--;
        if (!outstanding[retired_seq]) begin
          $display("ERROR cycle %0d retired seq %0d not outstanding", cycle, retired_seq);
          errors++;
        end
        outstanding[retired_seq] = 1'b0;
      end
      if (in_flight > 8) begin
        $display("ERROR more than 8 in flight");
        errors++;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (wb_ready[b]) begin
          int line;
          if (victim_line[b].size() == 0) begin
            $display("ERROR cycle %0d wb_ready on empty bank %0d", cycle, b);
            errors++;
          end else begin
            line = victim_line[b][0];
            // the victim read must already be on tagres
            if (victim_sent_at[line] < 0) begin
              $display("ERROR cycle %0d wb_ready before the victim read of line %0d", cycle, line);
              errors++;
            end
            pop_timer[b].push_back(pop_delay);
          end
        end
      end
    end
  end

  // the bank pops its head pop_delay cycles after it sees wb_ready
  task automatic bank_pops();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < pop_timer[b].size(); i++) begin
        pop_timer[b][i]--;
      end
      while (pop_timer[b].size() != 0 && pop_timer[b][0] <= 0) begin
        int line;
        line = victim_line[b].pop_front();
        void'(pop_timer[b].pop_front());
        victim_pending_line[line] = 1'b0;
        victim_sent_at[line] = -1;
      end
    end
  endtask

  // victim wait: from the first cycle its head is visible to its tagres
  int head_seen [BANKS];
  int head_line_seen [BANKS];

  task automatic watch_heads();
    for (int b = 0; b < BANKS; b++) begin
      if (victim_line[b].size() != 0) begin
        if (head_line_seen[b] != victim_line[b][0]) begin
          head_line_seen[b] = victim_line[b][0];
          head_seen[b] = cycle;
        end else if (victim_sent_at[victim_line[b][0]] >= 0) begin
          int wait_cycles;
          wait_cycles = victim_sent_at[victim_line[b][0]] - head_seen[b];
          if (wait_cycles > max_victim_wait) max_victim_wait = wait_cycles;
        end
      end else begin
        head_line_seen[b] = -1;
      end
    end
  endtask

  task automatic run_phase(string name, int cycles, int load, int decide, int victims, int delay,
                           int dones = 0, int credits = 0, int bounces = 0);
    done_percent = dones;
    credit_percent = credits;
    bounce_percent = bounces;
    load_percent = load;
    decide_percent = decide;
    victim_percent = victims;
    pop_delay = delay;
    max_victim_wait = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      bank_pops();
      watch_heads();
      drive_cycle();
    end
    // drain
    load_percent = 0;
    victim_percent = 0;
    done_percent = 0;
    credit_percent = 0;
    bounce_percent = 0;
    decide_percent = 100;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      bank_pops();
      watch_heads();
      drive_cycle();
    end
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d request results never came out", name, expected.size());
      errors++;
      expected.delete();
    end
    for (int e = 0; e < 32; e++) begin
      if (done_out_pending[e]) begin
        $display("ERROR %s: SNOOPS_DONE of entry %0d never came out", name, e);
        errors++;
        done_out_pending[e] = 1'b0;
      end
    end
    if (guard_credit || merge_credit_taken.size() != 0) begin
      $display("ERROR %s: a CREDIT never came out", name);
      errors++;
      guard_credit = 1'b0;
      merge_credit_srcid.delete();
      merge_credit_taken.delete();
    end
    $display("%s: requests %0d victims %0d snoops done %0d credits %0d bounces %0d longest victim wait from head visible %0d",
             name, requests_out, victims_out, dones_out, credits_out, bounces_out, max_victim_wait);
  endtask

  // one cycle of the random drivers with their present settings
  task automatic step();
    @(negedge clk);
    bank_pops();
    watch_heads();
    drive_cycle();
  endtask

  task automatic wait_credit_out(output int waited, output int out_cycle);
    int credits_before;
    credits_before = credits_out;
    waited = -1;
    out_cycle = -1;
    for (int i = 0; i < 60 && credits_out == credits_before; i++) step();
    if (credits_out != credits_before) begin
      waited = last_credit_waited;
      out_cycle = last_credit_cycle;
    end
  endtask

  // CREDIT order against each other kind of result, one case at a time
  task automatic credit_cases();
    int waited;
    int out_cycle;
    load_percent = 0;
    victim_percent = 0;
    done_percent = 0;
    credit_percent = 0;
    bounce_percent = 0;
    decide_percent = 100;
    repeat (30) step();

    // alone: out two cycles after its take, as a lone request result
    guard_credit = 1'b1;
    guard_credit_srcid = 7'h5a;
    wait_credit_out(waited, out_cycle);
    if (waited != 2) begin
      $display("ERROR lone CREDIT out %0d cycles after its take", waited);
      errors++;
    end
    repeat (10) step();

    // beside a SNOOPS_DONE taken in the same cycle: the SNOOPS_DONE first
    guard_credit = 1'b1;
    guard_credit_srcid = 7'h21;
    done_queue.push_back(13);
    wait_credit_out(waited, out_cycle);
    if (waited != 3 || dones_left_at != out_cycle - 1) begin
      $display("ERROR CREDIT beside a SNOOPS_DONE out %0d cycles after its take, SNOOPS_DONE at %0d, CREDIT at %0d",
               waited, dones_left_at, out_cycle);
      errors++;
    end
    repeat (10) step();

    // beside a victim read taken in the same cycle: the CREDIT first
    guard_credit = 1'b1;
    guard_credit_srcid = 7'h33;
    victim_line[1].push_back(16 + 9);
    victim_pending_line[16 + 9] = 1'b1;
    victim_expected_bank[16 + 9] = 1;
    wait_credit_out(waited, out_cycle);
    step();
    if (waited != 2 || victim_sent_at[16 + 9] != out_cycle + 1) begin
      $display("ERROR CREDIT beside a victim read out %0d cycles after its take, victim read at %0d, CREDIT at %0d",
               waited, victim_sent_at[16 + 9], out_cycle);
      errors++;
    end
    repeat (10) step();

    // under a result every cycle: forced out after its 16 cycles, ahead of results of every bank
    guard_credit = 1'b1;
    guard_credit_srcid = 7'h44;
    load_percent = 100;
    wait_credit_out(waited, out_cycle);
    load_percent = 0;
    if (waited != CREDIT_FORCED_LATENCY || !last_credit_passed) begin
      $display("ERROR CREDIT under a full stream out %0d cycles after its take, passing results %0b", waited,
               last_credit_passed);
      errors++;
    end
    repeat (30) step();
    if (expected.size() != 0) begin
      $display("ERROR %0d request results lost around the forced CREDIT", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // fixed latency of a lone result: bank pin in cycle t, tagres in cycle t + 2
  task automatic lone_latency();
    int sent_cycle;
    @(negedge clk);
    bank_pops();
    for (int b = 0; b < BANKS; b++) begin
      res_valid[b] = 1'b0;
      wb_valid[b] = 1'b0;
    end
    retry_valid = 1'b0;
    res_valid[2] = 1'b1;
    res_request[2] = 1'b1;
    res_seq[2] = next_seq;
    res_tagres[2] = request_word(serial, next_seq, 2);
    result_bank[serial] = 2;
    result_cycle[serial] = cycle;
    outstanding[next_seq] = 1'b1;
    expected.push_back(serial);
    serial++;
    next_seq++;
    in_flight++;
    sent_cycle = cycle;
    @(negedge clk);
    res_valid[2] = 1'b0;
    @(negedge clk);
    if (!(tagres_valid && cycle == sent_cycle + 2)) begin
      $display("ERROR lone result latency: sent %0d, now %0d valid %0b", sent_cycle, cycle, tagres_valid);
      errors++;
    end
    latency_checks++;
    @(negedge clk);
  endtask

  initial begin
    errors = 0;
    serial = 0;
    next_seq = 0;
    in_flight = 0;
    cycle = 0;
    next_line = 0;
    for (int l = 0; l < 64; l++) begin
      victim_sent_at[l] = -1;
      victim_pending_line[l] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      res_valid[b] = 1'b0;
      res_request[b] = 1'b0;
      res_seq[b] = '0;
      res_tagres[b] = '0;
      wb_valid[b] = 1'b0;
      wb_tagres[b] = '0;
      head_line_seen[b] = -1;
    end
    retry_valid = 1'b0;
    retry_seq = '0;
    retry_tagres = '0;
    done_valid = 1'b0;
    done_entry = '0;
    done_percent = 0;
    credit_valid = 1'b0;
    credit_srcid = '0;
    credit_percent = 0;
    bounce_percent = 0;
    guard_credit = 1'b0;
    guard_queued_at = -2;
    next_credit_srcid = 0;
    credits_out = 0;
    credits_forced = 0;
    credits_passed_requests = 0;
    credits_behind_dones = 0;
    credits_ahead_of_victims = 0;
    bounces_out = 0;
    dones_left_at = -1;
    dones_out = 0;
    forced_held_by_own_bank = 0;
    forced_passed_other_bank = 0;
    for (int e = 0; e < 32; e++) done_out_pending[e] = 1'b0;
    repeat (5) @(negedge clk);
    if (tagres_valid !== 1'b0) begin
      $display("ERROR tagres_valid not low in reset");
      errors++;
    end
    rst_n = 1'b1;

    for (int i = 0; i < 20; i++) lone_latency();
    run_phase("light load, no victims", 3000, 20, 60, 0, 2);
    run_phase("heavy load, victims, quick pop", 5000, 90, 80, 30, 1);
    run_phase("heavy load, victims, slow pop", 5000, 90, 80, 30, 6);
    run_phase("bursty decisions", 5000, 95, 25, 10, 3);
    run_phase("victims only", 2000, 0, 100, 40, 2);
    run_phase("heavy load, victims, snoops done", 5000, 90, 80, 30, 2, 20);
    run_phase("bursty decisions, snoops done", 5000, 95, 25, 10, 3, 30);
    run_phase("snoops done only", 2000, 0, 100, 0, 2, 40);
    run_phase("heavy load, victims, snoops done, credits, bounces", 5000, 90, 80, 30, 2, 20, 30, 10);
    run_phase("bursty decisions, snoops done, credits, bounces", 5000, 95, 25, 10, 3, 30, 50, 10);
    run_phase("snoops done and credits only", 2000, 0, 100, 20, 2, 30, 60);
    credit_cases();

    // a victim waits while results flow but never more than 16 cycles once taken, plus the
    // input register and round robin over the four banks
    if (max_victim_wait > 200) begin
      $display("ERROR victim wait %0d", max_victim_wait);
      errors++;
    end
    $display("credits %0d: forced %0d, passing request results %0d, behind a SNOOPS_DONE %0d, with a victim read waiting %0d; bounces %0d",
             credits_out, credits_forced, credits_passed_requests, credits_behind_dones, credits_ahead_of_victims,
             bounces_out);
    if (errors == 0 && requests_out > 10000 && victims_out > 1000 && dones_out > 1000 && latency_checks == 20
        && forced_held_by_own_bank > 50 && forced_passed_other_bank > 50 && credits_out > 1000
        && credits_forced > 50 && credits_passed_requests > 50 && credits_behind_dones > 50
        && credits_ahead_of_victims > 50 && bounces_out > 500) begin
      $display("PASS tb_result_merge (forced results held by their own bank %0d cycles, passing other banks %0d times)",
               forced_held_by_own_bank, forced_passed_other_bank);
    end else begin
      $display("FAIL tb_result_merge errors %0d requests %0d victims %0d snoops done %0d held %0d passed %0d credits %0d bounces %0d",
               errors, requests_out, victims_out, dones_out, forced_held_by_own_bank, forced_passed_other_bank,
               credits_out, bounces_out);
    end
    $finish;
  end

endmodule
