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
 
