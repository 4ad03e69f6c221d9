diff -ru a/rtl/bfn_ahb_slave.sv b/rtl/bfn_ahb_slave.sv
--- a/rtl/bfn_ahb_slave.sv
+++ b/rtl/bfn_ahb_slave.sv
@@ -83,14 +83,13 @@
   assign row_send = weight_write & (weight_offset == LAST_OFFSET);
   assign row_stall = last_word & (row_busy | row_send);
 
-  // The fabric reset alone does not clear the data-phase flag, so a data phase
-  // that began before or during the reset is answered ERROR once it ends. The
-  // bus may hold hready low through a whole reset, so the flag is cleared while
-  // both domains are in reset, or it would have no value after power-up.
+  // No reset clears the data-phase flag, so a data phase that began before or
+  // during a reset of either domain, or at the first edges after it, is
+  // answered ERROR once the slave leaves reset, whatever the core's state.
+  // The flag takes its value at the first edge with hready high, so the bus
+  // must give one such edge during the power-up reset.
   always_ff @(posedge fabric_clk) begin
-    if (!logic_reset_n && core_in_reset) begin
-      data_phase <= 1'b0;
-    end else if (ahb_hready) begin
+    if (ahb_hready) begin
       data_phase <= ahb_hsel & ahb_htrans[1];
     end
   end
diff -ru a/rtl/bfn_align_pairing.sv b/rtl/bfn_align_pairing.sv
--- a/rtl/bfn_align_pairing.sv
+++ b/rtl/bfn_align_pairing.sv
@@ -44,6 +44,7 @@
   output logic       head_mode,
   output logic       commit_pair,
   output logic [9:0] commit_base,
+  output logic       late_pair,
   output logic       free_discard,
   output logic       st_slip
 );
@@ -80,6 +81,9 @@
   logic                  head_start;
   logic [3:0]            head_index;
   logic                  lost_head;
+  logic                  raced_start;
+  logic                  raced_late;
+  logic                  hidden_head;
   logic                  known_start;
   logic                  rule_complete;
   logic                  consume;
@@ -91,9 +95,11 @@
   assign head_index = head_start ? mark_indexes[mark_read] : current_index;
 
   // A lost start is never weighed by the rules, only dropped with its symbol.
+  // Neither is a raced start, which the local start takes late or drops.
   assign lost_head = head_start & mark_losts[mark_read];
-  assign known_start = head_start & ~lost_head;
-  assign rule_complete = complete & ~lost_head;
+  assign hidden_head = lost_head | raced_start;
+  assign known_start = head_start & ~hidden_head;
+  assign rule_complete = complete & ~hidden_head;
 
   for (genvar entry = 0; entry < MARKS; entry++) begin : g_mark
     logic store;
@@ -214,6 +220,7 @@
   logic local_discard;
   logic prestart_discard;
   logic lost_discard;
+  logic raced_discard;
   logic background_discard;
   logic discard;
 
@@ -230,8 +237,9 @@
                             ((head_index != 4'd0) | (complete_count >= PRESTART_LIMIT));
   // A lost start goes once whole, and skip then takes the rest of its symbol.
   assign lost_discard = link_up & complete & lost_head;
+  assign raced_discard = link_up & complete & raced_start & raced_late;
   assign background_discard = link_up & complete & (head_mode | ~synced | (skip & ~head_start))
-                            | prestart_discard | lost_discard;
+                            | prestart_discard | lost_discard | raced_discard;
   assign discard = local_discard | background_discard;
   assign free_discard = discard;
 
@@ -280,6 +288,54 @@
     end
   end
 
+  // A local start decided before the receiver synchronized goes with zero.
+  // When the receiver then synchronizes on an upstream start of the same
+  // index, which reached the ports by the admission's cycle, that start is
+  // its partner and stands at the head two cycles later. We pair it late
+  // through the newest collection entry once it is whole, up to the tenth
+  // cycle after the admission, since the collection reads the entry in the
+  // eleventh at the earliest. A start that is not whole by then is dropped
+  // alone, and the rest of its symbol pairs either way.
+  logic [1:0] unsynced_take;
+  logic       raced_found;
+  logic [2:0] raced_wait;
+
+  // The entry took the head's slot at the admission, so the head must not
+  // move before the start is found.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      unsynced_take <= 2'b00;
+    end else begin
+      unsynced_take <= {unsynced_take[0] & ~consume, adm_take & adm_sym & ~sym_normal_q & ~consume};
+    end
+  end
+
+  assign raced_found = unsynced_take[1] & synced & known_start & (head_index == last_index);
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n || !link_up) begin
+      raced_start <= 1'b0;
+    end else if (consume) begin
+      raced_start <= 1'b0;
+    end else if (raced_found) begin
+      raced_start <= 1'b1;
+    end
+  end
+
+  // Another admission ends the late pairing, since the entry is no longer the
+  // newest.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n || !raced_start) begin
+      raced_late <= 1'b0;
+      raced_wait <= 3'd7;
+    end else if (!raced_late) begin
+      raced_late <= adm_take | (raced_wait == 3'd0);
+      raced_wait <= raced_wait - 3'd1;
+    end
+  end
+
+  assign late_pair = link_up & complete & raced_start & ~raced_late;
+
   logic chosen_pair;
   logic chosen_normal;
 
@@ -293,7 +349,7 @@
   assign commit_pair = adm_take & chosen_pair & link_up;
   assign commit_base = head_slot;
   assign slip_zero = adm_take & ~chosen_pair & chosen_normal;
-  assign consume = commit_pair | discard;
+  assign consume = commit_pair | late_pair | discard;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -315,7 +371,7 @@
       skip <= 1'b0;
     end else if (consume) begin
       head_slot <= head_slot + STEP;
-      if (known_start) begin
+      if (known_start | raced_start) begin
         current_index <= head_index;
       end
       if ((local_discard & waiting_set_skip) | lost_head) begin
@@ -323,6 +379,8 @@
       end else if (head_start) begin
         skip <= 1'b0;
       end
+    end else if (raced_found) begin
+      skip <= 1'b0;
     end
   end
 
diff -ru a/rtl/bfn_chain.sv b/rtl/bfn_chain.sv
--- a/rtl/bfn_chain.sv
+++ b/rtl/bfn_chain.sv
@@ -172,6 +172,7 @@
   // pairing and admission
   logic       commit_pair;
   logic [9:0] commit_base;
+  logic       late_pair;
 
   bfn_align_pairing #(
     .NUM_PAIRS (NUM_PAIRS),
@@ -199,6 +200,7 @@
     .head_mode      (head_mode),
     .commit_pair    (commit_pair),
     .commit_base    (commit_base),
+    .late_pair      (late_pair),
     .free_discard   (free_discard),
     .st_slip        (st_slip)
   );
@@ -219,6 +221,7 @@
     .take_sym     (adm_sym),
     .take_index   (adm_sym_index),
     .take_send    (send_ok),
+    .late_pair    (late_pair),
     .up_link_up   (up_link_up),
     .dn_link_up   (dn_link_up),
     .read_phase   (read_phase),
diff -ru a/rtl/bfn_collect.sv b/rtl/bfn_collect.sv
--- a/rtl/bfn_collect.sv
+++ b/rtl/bfn_collect.sv
@@ -24,6 +24,7 @@
   input  logic                      take_sym,
   input  logic [3:0]                take_index,
   input  logic                      take_send,
+  input  logic                      late_pair,
 
   input  logic                      up_link_up,
   input  logic                      dn_link_up,
@@ -55,13 +56,19 @@
   logic [1:0]              entry_write;
   logic [1:0]              entry_read;
   logic [2:0]              entry_count;
+  logic [1:0]              entry_newest;
   logic                    start;
 
+  // A late pair belongs to the newest entry, whose run has not started yet.
+  assign entry_newest = entry_write - 2'd1;
+
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
     logic store;
+    logic late_store;
     logic entry_clk;
 
     assign store = take & (entry_write == 2'(entry));
+    assign late_store = late_pair & (entry_newest == 2'(entry));
 
     always_ff @(posedge core_clk) begin
       if (!rst_n) begin
@@ -71,7 +78,7 @@
         entry_pair[entry] <= take_pair;
         entry_send[entry] <= take_send;
       end else begin
-        entry_pair[entry] <= entry_pair[entry] & up_link_up;
+        entry_pair[entry] <= (entry_pair[entry] | late_store) & up_link_up;
         entry_send[entry] <= entry_send[entry] & dn_link_up;
       end
     end
diff -ru a/rtl/bfn_link_tx.sv b/rtl/bfn_link_tx.sv
--- a/rtl/bfn_link_tx.sv
+++ b/rtl/bfn_link_tx.sv
@@ -44,11 +44,15 @@
 
   assign dn_tx_online = tx_online_q & rst_n;
 
+  logic levels_up;
+
+  assign levels_up = rx_online_q & tx_online_q;
+
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       link_up <= 1'b0;
     end else begin
-      link_up <= rx_online_q & tx_online_q;
+      link_up <= levels_up;
     end
   end
 
@@ -61,8 +65,11 @@
   assign reserved = (take & send_ok) ? credits - 11'(NUM_PAIRS) : credits;
   assign raised = reserved + 11'(credit_q);
 
+  // The count runs from the cycle in which both registered levels are high,
+  // one cycle ahead of link_up, because the receiver may pulse its first
+  // credit together with its rising online level.
   always_ff @(posedge core_clk) begin
-    if (!rst_n || !link_up) begin
+    if (!rst_n || !levels_up) begin
       credits <= 11'd0;
     end else if (raised > 11'(DEPTH)) begin
       credits <= 11'(DEPTH);
