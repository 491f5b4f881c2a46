diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,10 +72,10 @@
       "+test=ring_reset +then=range_late_entry",
       "+test=ranges4 +then=range_mark",
       "+test=credits +then=ecc_codes",
-      "+test=ecc",
+      "+test=ecc +then=range_mark_edge",
       "+test=dr_data",
       "+test=dr_order +then=victim_order",
-      "+test=hazards",
+      "+test=hazards +then=result_starve",
       "+test=retry_credit",
       "+test=retry_rounds +then=retry_bank"
     ]
diff -ruN a/rtl/line_tracker.sv b/rtl/line_tracker.sv
--- a/rtl/line_tracker.sv
+++ b/rtl/line_tracker.sv
@@ -99,7 +99,9 @@
   logic [4:0] held_entry;
 
   always_ff @(posedge clk) begin
-    if (done_take) begin
+    if (!rst_n) begin
+      held_entry <= 5'(TRK_ENTRIES - 1);
+    end else if (done_take) begin
       held_entry <= done_entry;
     end
   end
@@ -243,9 +245,15 @@
     release_line <= release_select;
   end
 
-  // SNOOPS_DONE results, lowest entry first; the entry being taken is left out of the next choice
+  // SNOOPS_DONE results in turn, from the entry after the one taken last, so that a waiting entry is not passed
+  // again and again by lower entries while the merge takes one only every 18 cycles
+  // The choice does not leave out the entry being taken: the merge holds that one in the next cycle and takes
+  // none, and the entry is no longer waiting by the cycle after.
   logic [TRK_ENTRIES-1:0] done_left;
+  logic [TRK_ENTRIES-1:0] done_after;
   logic                   done_any;
+  logic [4:0]             first_after;
+  logic [4:0]             first_waiting;
   logic [4:0]             done_pick;
 
   always_comb begin
@@ -254,12 +262,18 @@
       done_left[done_entry] = 1'b0;
     end
     done_any = |done_left;
-    done_pick = '0;
+    first_after = '0;
+    first_waiting = '0;
     for (int e = TRK_ENTRIES - 1; e >= 0; e--) begin
-      if (done_left[e]) begin
-        done_pick = 5'(e);
+      done_after[e] = done_pending[e] && (5'(e) > held_entry);
+      if (done_after[e]) begin
+        first_after = 5'(e);
+      end
+      if (done_pending[e]) begin
+        first_waiting = 5'(e);
       end
     end
+    done_pick = (|done_after) ? first_after : first_waiting;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/result_merge.sv b/rtl/result_merge.sv
--- a/rtl/result_merge.sv
+++ b/rtl/result_merge.sv
@@ -131,28 +131,12 @@
   logic                dn_force;
   logic [TAGRES_W-1:0] dn_data;
 
-  // request results of one bank still to be sent, which a forced result must not pass
+  // request results still to be sent
   logic [3:0] count;
   logic [2:0] head;
   logic [2:0] tail;
   logic [TAGRES_W-1:0] entry [DEPTH];
   logic [3:0]          entry_seq [DEPTH];
-  logic [DEPTH-1:0]    entry_full;
-  logic [BANKS-1:0]    bank_pending;
-
-  always_comb begin
-    bank_pending = '0;
-    for (int s = 0; s < DEPTH; s++) begin
-      if (entry_full[s]) begin
-        bank_pending[entry[s][TR_BANK_LO +: 2]] = 1'b1;
-      end
-    end
-    for (int i = 0; i < SOURCES; i++) begin
-      if (arrival_valid[i]) begin
-        bank_pending[arrival_data[i][TR_BANK_LO +: 2]] = 1'b1;
-      end
-    end
-  end
 
   // CREDIT result waiting to go out
   logic                cr_valid;
@@ -161,8 +145,10 @@
   logic                cr_force;
   logic [TAGRES_W-1:0] cr_data;
 
-  assign vic_force = vic_valid && (vic_wait >= 5'(FORCE_WAIT)) && !bank_pending[vic_bank];
-  assign dn_force = dn_valid && (dn_wait >= 5'(FORCE_WAIT)) && !bank_pending[dn_entry[4:3]];
+  // A request result leaves the merge within 10 cycles of its arrival, so a result forced after 16 cycles of wait
+  // never passes the grant of its SNOOPS_DONE or a result for its victim's way that was decided before it.
+  assign vic_force = vic_valid && (vic_wait >= 5'(FORCE_WAIT));
+  assign dn_force = dn_valid && (dn_wait >= 5'(FORCE_WAIT));
   assign cr_force = cr_valid && (cr_wait >= 5'(FORCE_WAIT));
 
   // choice of the output: forced SNOOPS_DONE, forced CREDIT, forced victim read, request results,
@@ -321,16 +307,6 @@
       seq_stored <= slot_seq;
     end
 
-    always_ff @(posedge clk) begin
-      if (!rst_n) begin
-        entry_full[s] <= 1'b0;
-      end else if (slot_write) begin
-        entry_full[s] <= 1'b1;
-      end else if (send_head && head == 3'(s)) begin
-        entry_full[s] <= 1'b0;
-      end
-    end
-
     assign entry[s] = stored;
     assign entry_seq[s] = seq_stored;
   end
@@ -387,6 +363,8 @@
   end
 
   // SNOOPS_DONE results from the tracker, one at a time
+  // None is taken in the cycle after a take, since dn_valid is then high: the tracker's choice of the next entry
+  // relies on it, as it does not leave out the entry being taken.
   assign done_take = done_valid && !dn_valid;
   assign done_held = dn_valid;
 
diff -ruN a/tb/juliaca_ref.sv b/tb/juliaca_ref.sv
--- a/tb/juliaca_ref.sv
+++ b/tb/juliaca_ref.sv
@@ -763,6 +763,31 @@
       end
     endfunction
 
+    // Range range_id is known to be done before the next request of set k is decided: keep the orders in which
+    // every probe of the range in the set was decided first, each after the probes that it may follow by limit.
+    // Returns 0 when no state allows it.
+    function bit range_decided(int k, int range_id, longint limit);
+      view_q cur;
+      view_q next;
+      bit seen [string];
+      cur = get(k);
+      foreach (cur[i]) begin
+        view_q ex;
+        if (!has_range(cur[i], range_id)) begin
+          add_unique(next, seen, cur[i]);
+          continue;
+        end
+        expand(cur[i], limit, k, ex);
+        foreach (ex[j])
+          if (!has_range(ex[j], range_id))
+            add_unique(next, seen, ex[j]);
+      end
+      if (next.size() == 0)
+        return 0;
+      views[k] = next;
+      return 1;
+    endfunction
+
     static function bit agrees(decision d, logic [63:0] r);
       logic [3:0] kind;
       kind = r[3:0];
diff -ruN a/tb/juliaca_tb.sv b/tb/juliaca_tb.sv
--- a/tb/juliaca_tb.sv
+++ b/tb/juliaca_tb.sv
@@ -36,6 +36,18 @@
   localparam int CREDITS_OWED_W      = 8;
   localparam int RETURN_KEY_BASE = 1 << 20;
   localparam int CREDIT_STAGES = 2;
+  // A range's held read is answered 12 cycles after the CompAck that completes the range's last marked entry, when
+  // nothing contends (range_mark_edge)
+  localparam int MARK_RELEASE = 12;
+
+  // Uncontended waits of the quiet case of result_starve: a SNOOPS_DONE leaves 7 cycles after the snoop answer that
+  // completes its snoops, a CREDIT 10 cycles after the CompAck that lets a held read pass and free its entry, and a
+  // VICTIM_READ 1 cycle before its probe's snoop. With nothing to contend, the merge sends each in the cycle after
+  // it takes it, and whatever the traffic, at most 17 cycles after (SNOOPS_DONE), 18 (CREDIT) and 19
+  // (VICTIM_READ), so the bounds are these waits plus 16, 17 and 18 cycles.
+  localparam int DONE_READY = 7;
+  localparam int CREDIT_READY = 10;
+  localparam int VICTIM_AFTER_SNOOP = -1;
 
   typedef struct {
     int  state;
@@ -367,6 +379,29 @@
 
   range_t   ranges [int];
 
+  // result_starve: one allocating read of one bank each cycle, and the waits of the results that it must not starve
+  typedef struct {
+    longint ready;
+    int     bound;
+    longint left;
+    bit     late;
+  } result_wait_t;
+
+  bit          starve_on;
+  int          starve_src;
+  int          starve_issued;
+  longint      starve_dry;
+  logic [47:0] starve_lines [$];
+  result_wait_t result_waits [3];
+  int          watch_done_entry;
+  bit          watch_victim;
+  logic [47:0] watch_victim_line;
+  bit          watch_credit;
+  longint      tagres_idle_last;
+  string       tagres_trace;
+  longint      tagres_trace_from;
+  bit          tagres_trace_on;
+
   // steps for the server process
   typedef struct {
     int          kind;
@@ -690,6 +725,8 @@
     owed[src]--;
     reserved++;
     owed_change();
+    if (watch_credit)
+      result_left(1);
     last_credit_index = src;
     credit_times.push_back(cyc - 1);
     if (credit_times.size() > CREDIT_STAGES)
@@ -994,6 +1031,19 @@
     if (verbose)
       note($sformatf("tag result %h for request %0d from %0d to %h sent in cycle %0d", r, q.opcode, src, a, q.sent));
 
+    // The guard holds an allocating request inside an active range until the range is done, so one whose result
+    // leaves more than 4 cycles after the start write has completed was decided after every probe of the range.
+    // That result can come before the poll that reads done. During the start write start_seen is still the last
+    // run's.
+    if (q.opcode inside {OP_READSHARED, OP_READCLEAN, OP_READUNIQUE, OP_CLEANUNIQUE, OP_WRITEBACKFULL} &&
+        !(kind inside {TR_RETRY, TR_ERROR}))
+      for (int i = 0; i < 4; i++)
+        if (ranges[i].active && a[47:6] >= ranges[i].base[47:6] && a[47:6] <= ranges[i].limit[47:6] &&
+            ranges[i].start_seen > ranges[i].start_send && cyc - 1 > ranges[i].start_seen + 4 &&
+            !dir.range_decided(bank * 256 + set, i, cyc - 1 - 2))
+          fail($sformatf("request %0d from %0d to %h inside range %0d: no order of the range's probes in its set ends before the request",
+                         q.opcode, src, a, i));
+
     // an AllowRetry 0 request without a reservation, when the test expects no room for it, is answered with
     // ERROR and changes nothing
     if (kind == TR_ERROR && !q.allow_retry && !q.credit && q.error_ok) begin
@@ -1311,6 +1361,8 @@
     entry_data[e].delete();
     held_grants.delete(e);
     deliveries.push_back(g);
+    if (e == watch_done_entry)
+      result_left(0);
   endfunction
 
   // a victim read of a probe
@@ -1327,6 +1379,9 @@
     victim_reads_seen++;
     if (verbose)
       note($sformatf("VICTIM_READ %h of bank %0d set %0d way %0d", r, bank, set, w));
+    if (watch_victim_line[13:12] == 2'(bank) && watch_victim_line[21:14] == 8'(set) &&
+        watch_victim_line[22 +: TR_TAG_W] == r[TR_TAG_LO +: TR_TAG_W])
+      result_left(2);
     obs.kind = EFF_VICTIM;
     obs.way = w;
     obs.target = -1;
@@ -1445,6 +1500,8 @@
     probe_snoop_last = cyc - 1;
 
     fact_open(a, F_SNOOP, int'(txnid) * 16 + target, cyc - 1);
+    if (a == watch_victim_line && result_waits[2].ready < 0)
+      result_waits[2].ready = cyc - 1;
 
     // the holder answers, or waits for the test when the snoop's tracker entry is held
     l = line_state(target, a);
@@ -1550,6 +1607,8 @@
       return;
     end
     entry_snoops[e][found].answered = cyc;
+    if (e == watch_done_entry && !data)
+      result_waits[0].ready = cyc;
     a = entry_snoops[e][found].addr;
     line_answer_time[a] = cyc;
     void'(fact_close(a, F_SNOOP, int'(txnid) * 16 + target));
@@ -2001,6 +2060,7 @@
       deliveries.delete(0);
       deliver(g.key, g.result, g.version);
     end
+    result_wait_check();
     if (cyc % 256 == 0) begin
       fact_prune();
       sent_keys_prune();
@@ -2046,6 +2106,7 @@
     end
     memory_comp_due();
     traffic_step();
+    starve_step();
 
     // drive the receive links
     flit = '{'0, '0, '0};
@@ -5219,6 +5280,543 @@
       code_words(b, 90 + b);
   endtask
 
+  // result_starve
+
+  // an allocating read of the starved bank each cycle, from the requesters in turn; a requester stops at 15
+  // requests in flight, so its owed count never passes 15
+  function automatic void starve_step();
+    if (!starve_on || req_queue.size() > 1)
+      return;
+    for (int i = 0; i < 16; i++) begin
+      int s;
+      s = (starve_src + i) % 16;
+      if (busy_count[s] >= 15)
+        continue;
+      foreach (starve_lines[k]) begin
+        rline_t l;
+        l = line_state(s, starve_lines[k]);
+        if (l.busy || l.snoops != 0 || l.state == RS_UD)
+          continue;
+        void'(issue(s, l.state == RS_I ? OP_READSHARED : OP_EVICT, starve_lines[k]));
+        starve_src = (s + 1) % 16;
+        starve_issued++;
+        return;
+      end
+    end
+    if (starve_dry < 0)
+      starve_dry = cyc;
+  endfunction
+
+  function automatic string result_name(int k);
+    return k == 0 ? "SNOOPS_DONE" : k == 1 ? "CREDIT" : "VICTIM_READ";
+  endfunction
+
+  function automatic void result_left(int k);
+    if (result_waits[k].left < 0)
+      result_waits[k].left = cyc - 1;
+  endfunction
+
+  function automatic bit result_watched(int k);
+    return k == 0 ? watch_done_entry >= 0 : k == 1 ? watch_credit : watch_victim;
+  endfunction
+
+  // every watched result leaves within its bound of the cycle in which the block had it ready
+  function automatic void result_wait_check();
+    if (!tagres_valid)
+      tagres_idle_last = cyc - 1;
+    if (tagres_trace_on) begin
+      string c;
+      if (!tagres_valid)
+        c = ".";
+      else if (tagres_data[3:0] == TR_SNOOPS_DONE)
+        c = "D";
+      else if (tagres_data[3:0] == TR_CREDIT_KIND)
+        c = "C";
+      else if (tagres_data[3:0] == TR_VICTIM_READ)
+        c = "V";
+      else if (tagres_data[3:0] == TR_RETRY)
+        c = $sformatf("%0d", tagres_data[TR_BANK_LO +: 2]);
+      else
+        c = $sformatf("%c", 8'h61 + 8'(tagres_data[TR_BANK_LO +: 2]));
+      tagres_trace = {tagres_trace, c};
+    end
+    for (int k = 0; k < 3; k++) begin
+      result_wait_t w;
+      w = result_waits[k];
+      if (!result_watched(k) || w.ready < 0 || w.late)
+        continue;
+      if (w.left < 0 && cyc - 1 > w.ready + w.bound) begin
+        fail($sformatf("%s ready in cycle %0d has not left tagres in cycle %0d, %0d cycles later, bound %0d; tagres carried a result in every cycle from %0d",
+                       result_name(k), w.ready, cyc - 1, cyc - 1 - w.ready, w.bound,
+                       tagres_idle_last + 1 > w.ready ? tagres_idle_last + 1 : w.ready));
+        result_waits[k].late = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic void result_waits_clear();
+    for (int k = 0; k < 3; k++) begin
+      result_waits[k].ready = -1;
+      result_waits[k].left = -1;
+      result_waits[k].late = 1'b0;
+      result_waits[k].bound = 1000000;
+    end
+    watch_done_entry = -1;
+    watch_victim = 1'b0;
+    watch_credit = 1'b0;
+  endfunction
+
+  function automatic bit result_seen(int k);
+    return result_waits[k].ready >= 0 && result_waits[k].left >= 0;
+  endfunction
+
+  function automatic int result_wait_of(int k);
+    return result_seen(k) ? int'(result_waits[k].left - result_waits[k].ready) : 0;
+  endfunction
+
+  // the cycle in which a result left, or its deadline if it has not
+  function automatic longint result_end(int k);
+    if (result_waits[k].left >= 0)
+      return result_waits[k].left;
+    return result_waits[k].ready + result_waits[k].bound;
+  endfunction
+
+  // waits until the watched results in mask (bit k for result k) have left, 200 cycles at most
+  task automatic result_settle(logic [2:0] mask);
+    longint t;
+    bit open;
+    t = cyc;
+    do begin
+      @(negedge clk);
+      open = 1'b0;
+      for (int k = 0; k < 3; k++)
+        if (mask[k] && result_waits[k].left < 0)
+          open = 1'b1;
+    end while (open && cyc < t + 200);
+  endtask
+
+  // Range n (CleanInvalid) covers 16 lines of bank b read by the test, and a dirty LLC line v with a sharer in
+  // its last group. Seven reads of x, the first of those lines, and one read of z, outside the range and held on
+  // z's open CompAck, fill the held buffer. Bank b's tracker is full, so its probes wait until four of its grants
+  // complete. ReadUnique y of bank b, decided before the range, keeps its SNOOPS_DONE until the test answers its
+  // snoop, after the probe of v, so that its entry is marked for the range. With stream set, reads of the
+  // range's lines of bank b arrive one per cycle from then on, and the guard gives each a RETRY that names bank b.
+  // Every entry or buffer line that completes lets the read of z re-enter, which takes the slot of one read at the
+  // guard, so the probes' snoops wait for the test and v is probed last, well after the grants have completed.
+  task automatic starve_case(int n, bit stream, int bank, int bounds [3], output int waits [3],
+                             output longint release_wait);
+    logic [25:0] tag;
+    int sets;
+    logic [47:0] pool [16];
+    logic [47:0] fillers [6];
+    logic [47:0] v;
+    logic [47:0] y;
+    logic [47:0] z;
+    logic [63:0] r;
+    logic [31:0] value;
+    int xkeys [7];
+    int key;
+    int done_entry;
+    bit got;
+    longint t;
+    longint last_release;
+    longint deadline;
+    longint released;
+    string during;
+    release_wait = -1;
+    during = "";
+    if (stream)
+      during = ", while reads of its bank arrive each cycle";
+    tag = 26'h1100 + 26'(16 * n);
+    sets = 8 + 24 * n;
+    for (int k = 0; k < 16; k++)
+      pool[k] = page_line(tag, sets + k, bank);
+    v = page_line(tag, sets + 16, bank);
+    y = page_line(tag + 26'(1), sets, bank);
+    z = page_line(tag + 26'(3), sets, (bank + 1) % 4);
+    for (int i = 0; i < 6; i++)
+      fillers[i] = page_line(tag + 26'(2), sets + i, bank);
+    result_waits_clear();
+
+    // v dirty in the LLC and shared, y in the LLC and shared by 11
+    make_llc_dirty(13, v);
+    expect_kind(14, OP_READSHARED, v, TR_DATA_LLC, "second reader of a dirty LLC line");
+    expect_kind(11, OP_READSHARED, y, TR_FILL_MEM, "first read of y");
+    settle();
+
+    // 12 takes y unique; the SnpMakeInvalid of 11 reserves no buffer line, whose release would let z re-enter, and
+    // its answer waits for the test
+    for (int i = 0; i < 8; i++)
+      snoop_hold[8 * bank + i] = 1'b1;
+    key = issue(12, OP_READUNIQUE, y);
+    wait_result(key, 300, got);
+    done_entry = got ? int'(reqs[key].result[TR_DBID_LO +: 5]) : -1;
+    if (!got || reqs[key].result[3:0] != TR_DATA_LLC || !reqs[key].result[TR_WAIT_LO])
+      fail($sformatf("bench: ReadUnique of %h from 12 gave %s, expected DATA_LLC with wait", y,
+                     got ? $sformatf("%h", reqs[key].result) : "no result"));
+    for (int i = 0; i < 8; i++)
+      if (8 * bank + i != done_entry) begin
+        snoop_hold.delete(8 * bank + i);
+        snoop_release(8 * bank + i);
+      end
+
+    // z and six lines of bank b granted, their CompAcks held
+    compack_hold[z] = 1'b1;
+    expect_kind(9, OP_READSHARED, z, TR_FILL_MEM, "read of z");
+    for (int i = 0; i < 6; i++) begin
+      compack_hold[fillers[i]] = 1'b1;
+      expect_kind(i, OP_READSHARED, fillers[i], TR_FILL_MEM, "read that keeps a tracker entry of the bank");
+    end
+    cycles(30);
+
+    range_start(n, 2'd2, page_base(tag, sets, 0), page_limit(tag, sets + 16, 3));
+    void'(issue(10, OP_READSHARED, z));
+    for (int i = 0; i < 7; i++)
+      xkeys[i] = issue(i, OP_READSHARED, pool[0]);
+    cycles(40);
+    expect_held(8, 0, 0, $sformatf("range %0d with seven reads of x and one of z held", n));
+    watch_done_entry = done_entry;
+    watch_victim = 1'b1;
+    watch_victim_line = v;
+    for (int k = 0; k < 3; k++)
+      result_waits[k].bound = bounds[k];
+    if (result_waits[2].ready >= 0)
+      fail($sformatf("bench: the probe of %h was decided while bank %0d held seven tracker entries", v, bank));
+
+    tagres_trace = "";
+    tagres_trace_from = cyc;
+    tagres_trace_on = 1'b1;
+    if (stream) begin
+      starve_lines.delete();
+      foreach (pool[k])
+        starve_lines.push_back(pool[k]);
+      starve_on = 1'b1;
+      starve_dry = -1;
+      cycles(10);
+    end else
+      expect_retry(issue(8, OP_READSHARED, pool[0]), "read of x with the held buffer full");
+
+    // four grants complete, so bank b decides its probes; their snoops wait for the test
+    for (int i = 0; i < 8; i++)
+      snoop_hold[8 * bank + i] = 1'b1;
+    for (int i = 0; i < 4; i++)
+      compack_release(fillers[i]);
+    t = cyc;
+    while (result_waits[2].ready < 0 && cyc < t + 200)
+      @(negedge clk);
+    if (result_waits[2].ready < 0)
+      fail($sformatf("bench: no snoop of %h 200 cycles after bank %0d had tracker entries free", v, bank));
+    cycles(5);
+    snoop_release(done_entry);
+    result_settle(3'b101);
+
+    // z completes: its read re-enters and frees a held-buffer entry, which goes to a CREDIT
+    t = cyc;
+    watch_credit = 1'b1;
+    compack_release(z);
+    while (!(compack_time.exists(z) && compack_time[z] > t) && cyc < t + 50)
+      @(negedge clk);
+    if (compack_time.exists(z) && compack_time[z] > t)
+      result_waits[1].ready = compack_time[z];
+    else
+      fail("bench: the CompAck of z was not sent");
+    result_settle(3'b010);
+
+    // then the probes' snoops are answered and the last grants complete
+    for (int i = 0; i < 8; i++) begin
+      snoop_hold.delete(8 * bank + i);
+      snoop_release(8 * bank + i);
+    end
+    for (int i = 4; i < 6; i++)
+      compack_release(fillers[i]);
+    last_release = cyc;
+
+    // The range is done while the reads go on: the reads of x leave the held buffer. Its last marked entries
+    // complete by: the answers and CompAcks released last, sent within 3 cycles; y's entry, whose CompAck follows
+    // its SNOOPS_DONE within 8 cycles and the link's 2; v's buffer line, whose data follows its VICTIM_READ within
+    // 6 cycles, waits 16 cycles for its burst, and is written and completed by the memory 12 cycles later, with
+    // 11 cycles for the links (45). The held read is then answered within MARK_RELEASE, and may wait 10 cycles
+    // more behind the reads in the merge.
+    deadline = last_release + 3;
+    if (result_end(0) + 10 > deadline)
+      deadline = result_end(0) + 10;
+    if (result_end(2) + 45 > deadline)
+      deadline = result_end(2) + 45;
+    deadline += MARK_RELEASE + 10;
+    released = -1;
+    while (released < 0 && cyc <= deadline) begin
+      @(negedge clk);
+      foreach (xkeys[i])
+        if (reqs[xkeys[i]].done && reqs[xkeys[i]].result[3:0] != TR_RETRY && released < 0)
+          released = reqs[xkeys[i]].result_time;
+    end
+    if (stream && released >= 0 && starve_dry >= 0 && starve_dry <= released) begin
+      fail($sformatf("range %0d: done only once the requesters had run out of reads in cycle %0d", n, starve_dry));
+      during = ", after the reads stopped";
+    end
+    if (released < 0)
+      fail($sformatf("range %0d: no held read of x released by cycle %0d, %0d cycles after the last of its marked entries could complete%s",
+                     n, cyc - 1, cyc - 1 - last_release, during));
+    else begin
+      release_wait = released - last_release;
+      note($sformatf("range %0d: first held read of x answered in cycle %0d, %0d cycles after the last release%s", n,
+                     released, released - last_release, during));
+      reg_read(7'(8'h15 + 8 * n), value);
+      if (value[1:0] != 2'b10)
+        fail($sformatf("range %0d reads status %b after its held reads were released%s", n, value[1:0], during));
+    end
+    tagres_trace_on = 1'b0;
+    if (verbose || result_waits[0].late || result_waits[1].late || result_waits[2].late) begin
+      note($sformatf("tagres from cycle %0d, one character a cycle: RETRY by its bank number, other request results a to d by bank, D SNOOPS_DONE, C CREDIT, V VICTIM_READ, . idle",
+                     tagres_trace_from));
+      for (int i = 0; i < tagres_trace.len(); i += 100)
+        note($sformatf("  %0d: %s", tagres_trace_from + i,
+                       tagres_trace.substr(i, i + 99 < tagres_trace.len() ? i + 99 : tagres_trace.len() - 1)));
+    end
+    note($sformatf("range %0d: %0d reads issued", n, starve_issued));
+
+    // and once the reads stop
+    if (stream) begin
+      starve_on = 1'b0;
+      cycles(10);
+    end
+    range_wait(n);
+    settle();
+    for (int k = 0; k < 3; k++) begin
+      waits[k] = result_wait_of(k);
+      if (!result_seen(k))
+        fail($sformatf("range %0d: the watched %s never left, or its ready cycle was not seen", n, result_name(k)));
+      else if (waits[k] > bounds[k] && !result_waits[k].late)
+        fail($sformatf("%s left %0d cycles after it was ready, bound %0d", result_name(k), waits[k], bounds[k]));
+      else
+        note($sformatf("range %0d: %s left in cycle %0d, %0d cycles after it was ready in cycle %0d, bound %0d", n,
+                       result_name(k), result_waits[k].left, waits[k], result_waits[k].ready, bounds[k]));
+    end
+    result_waits_clear();
+    foreach (xkeys[i])
+      if (line_state(i, pool[0]).busy)
+        fail($sformatf("held read of x from %0d not answered after range %0d", i, n));
+    check_credit_registers($sformatf("after range %0d", n));
+  endtask
+
+  task automatic test_result_starve();
+    int quiet [3];
+    int waits [3];
+    int bounds [3];
+    longint release_quiet;
+    longint release_stream;
+    wait_link_up();
+    bounds = '{DONE_READY + 16, CREDIT_READY + 17, VICTIM_AFTER_SNOOP + 18};
+    starve_case(0, 1'b0, 2, bounds, quiet, release_quiet);
+    if (quiet[0] > DONE_READY || quiet[1] > CREDIT_READY || quiet[2] > VICTIM_AFTER_SNOOP)
+      fail($sformatf("bench: uncontended waits %0d %0d %0d exceed the %0d %0d %0d that the bounds are built on",
+                     quiet[0], quiet[1], quiet[2], DONE_READY, CREDIT_READY, VICTIM_AFTER_SNOOP));
+    starve_case(1, 1'b1, 2, bounds, waits, release_stream);
+  endtask
+
+  // range_mark_edge
+
+  // the first snoop of line a to target after cycle t, or -1
+  function automatic longint snoop_time_of(logic [47:0] a, int target, longint t);
+    foreach (snoop_log[i])
+      if (snoop_log[i].addr == a && snoop_log[i].target == target && snoop_log[i].time_ > t)
+        return snoop_log[i].time_;
+    return -1;
+  endfunction
+
+  task automatic wait_snoop(logic [47:0] a, int target, longint t, int limit, output longint seen);
+    int k;
+    k = 0;
+    seen = snoop_time_of(a, target, t);
+    while (seen < 0 && k < limit) begin
+      @(negedge clk);
+      k++;
+      seen = snoop_time_of(a, target, t);
+    end
+  endtask
+
+  // Range n covers one group, and its probe of bank n, the last one, hits line p held unique by 3, so the cycle
+  // of its decision L shows as its snoop's cycle less the snoop latency of a decision. Seven grants fill bank n's
+  // tracker, so the probe waits at the head of the bank's queue. When the grants complete, reads of the other
+  // banks arrive one per cycle, each uncontended and so decided 3 cycles before its tag result, so that one of
+  // them is decided in L + 1 and one in L + 2. Every read keeps its CompAck until the
+  // test releases it, and a read held by the range shows when the range is done.
+  task automatic mark_edge(int n, output int release_latency);
+    logic [25:0] tag;
+    int sets;
+    logic [47:0] q;
+    logic [47:0] p;
+    logic [47:0] h;
+    logic [47:0] fillers [7];
+    logic [47:0] lines [7];
+    int keys [7];
+    int decided [7];
+    logic [31:0] value;
+    int key;
+    int held_key;
+    int edge_key;
+    bit got;
+    longint t;
+    longint seen;
+    longint snoop_latency;
+    longint last;
+    longint c;
+    bit early;
+    bit after;
+    string text;
+    release_latency = -1;
+    tag = 26'h1200 + 26'(16 * n);
+    sets = 20 + 24 * n;
+    q = page_line(tag + 26'(1), sets, n);
+    p = page_line(tag, sets, n);
+    h = page_line(tag, sets, (n + 1) % 4);
+    for (int i = 0; i < 7; i++)
+      fillers[i] = page_line(tag + 26'(2), sets + 1 + i, n);
+    for (int j = 0; j < 7; j++)
+      lines[j] = page_line(tag + 26'(4), sets + 10 + j, (n + 1 + j % 3) % 4);
+
+    // snoop latency of a decision: the snoop of a ReadUnique against its tag result, three cycles after it
+    expect_kind(1, OP_READUNIQUE, q, TR_DATA_MEM, "first ReadUnique of q");
+    settle();
+    key = issue(2, OP_READUNIQUE, q);
+    wait_result(key, 200, got);
+    wait_snoop(q, 1, reqs[key].sent, 200, seen);
+    if (!got || seen < 0 || reqs[key].result_time - reqs[key].sent != 8) begin
+      fail($sformatf("bench: ReadUnique of %h gave no uncontended result or no snoop", q));
+      return;
+    end
+    snoop_latency = seen - (reqs[key].result_time - 3);
+    settle();
+
+    // p held unique by 3, bank n's tracker full
+    expect_kind(3, OP_READUNIQUE, p, TR_DATA_MEM, "ReadUnique of the probe's line");
+    for (int i = 0; i < 7; i++) begin
+      compack_hold[fillers[i]] = 1'b1;
+      expect_kind(4 + i, OP_READSHARED, fillers[i], TR_FILL_MEM, "read that keeps a tracker entry");
+    end
+    foreach (lines[j])
+      compack_hold[lines[j]] = 1'b1;
+    cycles(30);
+
+    t = cyc;
+    range_start(n, 2'd2, page_base(tag, sets, 0), page_limit(tag, sets, 3));
+    do begin
+      cycles(20);
+      reg_read(7'(8'h16 + 8 * n), value);
+    end while (value != 3 && cyc - ranges[n].start_send < 2000);
+    held_key = issue(12, OP_READSHARED, h);
+    wait_sent(held_key);
+    cycles(20);
+    reg_expect(7'(8'h16 + 8 * n), 32'hffffffff, 32'd3,
+               $sformatf("PROGRESS of range %0d with the probe of bank %0d waiting for tracker entries", n, n));
+    if (snoop_time_of(p, 3, t) >= 0)
+      fail($sformatf("bench: bank %0d decided its probe with seven tracker entries taken", n));
+
+    // The grants complete one per cycle, from the next cycle on, and the probe is then decided 7 or 8 cycles after
+    // the first CompAck. Reads of the other banks arrive one per cycle from 3 cycles after it, so that the first
+    // three are decided from 8 to 10 cycles after it.
+    for (int i = 0; i < 7; i++)
+      compack_release(fillers[i]);
+    cycles(3);
+    foreach (lines[j])
+      keys[j] = issue(15, OP_READSHARED, lines[j]);
+    foreach (keys[j])
+      wait_result(keys[j], 300, got);
+    wait_snoop(p, 3, t, 300, seen);
+    if (seen < 0) begin
+      fail($sformatf("bench: range %0d: no snoop from its probe of %h", n, p));
+      return;
+    end
+    last = seen - snoop_latency;
+    edge_key = -1;
+    after = 1'b0;
+    text = "";
+    foreach (keys[j]) begin
+      if (!reqs[keys[j]].done || reqs[keys[j]].result[3:0] != TR_FILL_MEM) begin
+        fail($sformatf("bench: range %0d: read of %h gave %s, expected FILL_MEM", n, lines[j],
+                       reqs[keys[j]].done ? $sformatf("kind %0d", reqs[keys[j]].result[3:0]) : "no result"));
+        return;
+      end
+      decided[j] = int'(reqs[keys[j]].result_time - 3 - last);
+      text = {text, $sformatf(" %0d", decided[j])};
+      if (reqs[keys[j]].result_time - reqs[keys[j]].sent == 8) begin
+        if (decided[j] == 1)
+          edge_key = j;
+        if (decided[j] == 2)
+          after = 1'b1;
+      end
+    end
+    note($sformatf("range %0d: last probe decided in cycle %0d (snoop in %0d, snoop latency %0d); reads decided in L +%s",
+                   n, last, seen, snoop_latency, text));
+    if (edge_key < 0 || !after) begin
+      fail($sformatf("bench: range %0d: no uncontended read of another bank decided in L + 1 and in L + 2 (L +%s)",
+                     n, text));
+      foreach (lines[j])
+        compack_release(lines[j]);
+      range_wait(n);
+      settle();
+      return;
+    end
+
+    // every entry decided up to L completes; the one decided in L + 1 stays open and so does every later one
+    foreach (lines[j])
+      if (decided[j] <= 0)
+        compack_release(lines[j]);
+    early = 1'b0;
+    t = cyc;
+    while (cyc < t + 300 && !early) begin
+      reg_read(7'(8'h15 + 8 * n), value);
+      if (value[1] || reqs[held_key].done) begin
+        fail($sformatf("range %0d done (status %b, held read answered %0d) while the entry of the read of %h, decided in L + 1, is open",
+                       n, value[1:0], reqs[held_key].done, lines[edge_key]));
+        early = 1'b1;
+      end
+    end
+
+    // done within MARK_RELEASE cycles of that entry's CompAck, while the entries decided from L + 2 on are open
+    t = cyc;
+    compack_release(lines[edge_key]);
+    while (!(compack_time.exists(lines[edge_key]) && compack_time[lines[edge_key]] > t) && cyc < t + 50)
+      @(negedge clk);
+    c = compack_time_of(lines[edge_key]);
+    while (!reqs[held_key].done && cyc < c + 400)
+      @(negedge clk);
+    if (!early) begin
+      if (!reqs[held_key].done)
+        fail($sformatf("range %0d: the read held by it not answered 400 cycles after the CompAck of its last marked entry (decided in L + 1), while entries decided from L + 2 on are open",
+                       n));
+      else begin
+        release_latency = int'(reqs[held_key].result_time - c);
+        if (release_latency > MARK_RELEASE)
+          fail($sformatf("range %0d: the read held by it answered %0d cycles after the CompAck of its last marked entry, bound %0d",
+                         n, release_latency, MARK_RELEASE));
+        note($sformatf("range %0d: held read answered in cycle %0d, %0d cycles after the CompAck of the entry decided in L + 1",
+                       n, reqs[held_key].result_time, release_latency));
+        reg_read(7'(8'h15 + 8 * n), value);
+        if (value[1:0] != 2'b10)
+          fail($sformatf("range %0d reads status %b, not done, after its held read was answered", n, value[1:0]));
+      end
+    end
+    foreach (lines[j])
+      if (decided[j] >= 2 && !compack_parked.exists(lines[j]))
+        fail($sformatf("bench: range %0d: the CompAck of %h left before done was checked", n, lines[j]));
+    foreach (lines[j])
+      compack_release(lines[j]);
+    range_wait(n);
+    settle();
+  endtask
+
+  function automatic longint compack_time_of(logic [47:0] a);
+    return compack_time.exists(a) ? compack_time[a] : -1;
+  endfunction
+
+  task automatic test_range_mark_edge();
+    int latency;
+    wait_link_up();
+    for (int n = 0; n < 4; n++)
+      mark_edge(n, latency);
+  endtask
+
   task automatic finish_run();
     final_checks();
     note($sformatf("requests %0d, retries %0d, snoops %0d, waiting grants %0d, SNOOPS_DONE %0d, victim reads %0d",
@@ -5396,6 +5994,26 @@
   end
 
   initial begin
+    wait (started);
+    if (test_name == "result_starve" || then_name == "result_starve") begin
+      if (then_name == "result_starve")
+        wait (first_done);
+      test_result_starve();
+      test_done();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "range_mark_edge" || then_name == "range_mark_edge") begin
+      if (then_name == "range_mark_edge")
+        wait (first_done);
+      test_range_mark_edge();
+      test_done();
+    end
+  end
+
+  initial begin
     int seed;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -5423,6 +6041,12 @@
     errors = 0;
     watchdog_cycles = 400000;
     traffic_on = 0;
+    starve_on = 0;
+    starve_src = 0;
+    starve_issued = 0;
+    tagres_idle_last = 0;
+    tagres_trace_on = 1'b0;
+    result_waits_clear();
     traffic_rate = 100;
     traffic_sources = 16;
     traffic_cmo = 1;
@@ -5508,12 +6132,12 @@
     endcase
     if (!(test_name inside {"workload", "smoke", "mesh_reset", "ring_reset", "ranges4", "credits", "ecc", "dr_data",
                             "dr_order", "hazards", "retry_credit", "retry_rounds", "retry_bank", "victim_order",
-                            "range_mark", "ecc_codes", "range_late_entry"})) begin
+                            "range_mark", "ecc_codes", "range_late_entry", "result_starve", "range_mark_edge"})) begin
       $display("BENCH FAIL unknown test %s", test_name);
       $finish;
     end
     if (!(then_name inside {"", "retry_rounds", "retry_bank", "victim_order", "range_mark", "ecc_codes",
-                            "range_late_entry"}) ||
+                            "range_late_entry", "result_starve", "range_mark_edge"}) ||
         then_name == test_name || (then_name != "" && test_name == "workload")) begin
       $display("BENCH FAIL %s cannot follow %s", then_name, test_name);
       $finish;
