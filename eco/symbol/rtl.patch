diff -ru a/rtl/bfn_align_pairing.sv b/rtl/bfn_align_pairing.sv
--- a/rtl/bfn_align_pairing.sv
+++ b/rtl/bfn_align_pairing.sv
@@ -29,6 +29,7 @@
   input  logic       mark_push,
   input  logic [9:0] mark_slot,
   input  logic [3:0] mark_index,
+  input  logic       mark_lost,
   input  logic       sub_done,
   input  logic       marker_error,
 
@@ -69,6 +70,7 @@
   // symbol start queue
   logic [MARKS-1:0][9:0] mark_slots;
   logic [MARKS-1:0][3:0] mark_indexes;
+  logic [MARKS-1:0]      mark_losts;
   logic [2:0]            mark_read;
   logic [2:0]            mark_write;
   logic [3:0]            mark_count;
@@ -77,6 +79,9 @@
   logic                  mark_overflow;
   logic                  head_start;
   logic [3:0]            head_index;
+  logic                  lost_head;
+  logic                  known_start;
+  logic                  rule_complete;
   logic                  consume;
 
   assign mark_full = (mark_count == 4'(MARKS));
@@ -85,6 +90,11 @@
   assign head_start = (mark_count != 4'd0) & (mark_slots[mark_read] == head_slot);
   assign head_index = head_start ? mark_indexes[mark_read] : current_index;
 
+  // A lost start is never weighed by the rules, only dropped with its symbol.
+  assign lost_head = head_start & mark_losts[mark_read];
+  assign known_start = head_start & ~lost_head;
+  assign rule_complete = complete & ~lost_head;
+
   for (genvar entry = 0; entry < MARKS; entry++) begin : g_mark
     logic store;
     logic entry_clk;
@@ -101,14 +111,17 @@
 
     logic [9:0] stored_slot;
     logic [3:0] stored_index;
+    logic       stored_lost;
 
     always_ff @(posedge entry_clk) begin
       stored_slot <= mark_slot;
       stored_index <= mark_index;
+      stored_lost <= mark_lost;
     end
 
     assign mark_slots[entry] = stored_slot;
     assign mark_indexes[entry] = stored_index;
+    assign mark_losts[entry] = stored_lost;
   end
 
   // decisions for every candidate
@@ -127,9 +140,9 @@
       .chain_head  (cfg_chain_head),
       .link_up     (link_up),
       .synced      (synced),
-      .complete    (complete),
+      .complete    (rule_complete),
       .skip        (skip),
-      .head_start  (head_start),
+      .head_start  (known_start),
       .head_index  (head_index),
       .normal      (),
       .done        (sym_done[index]),
@@ -145,9 +158,9 @@
     .chain_head  (head_mode),
     .link_up     (link_up),
     .synced      (synced),
-    .complete    (complete),
+    .complete    (rule_complete),
     .skip        (skip),
-    .head_start  (head_start),
+    .head_start  (known_start),
     .head_index  (head_index),
     .normal      (cont_normal),
     .done        (cont_done),
@@ -186,9 +199,9 @@
     .chain_head  (waiting_sym ? cfg_chain_head : head_mode),
     .link_up     (link_up),
     .synced      (synced),
-    .complete    (complete),
+    .complete    (rule_complete),
     .skip        (skip),
-    .head_start  (head_start),
+    .head_start  (known_start),
     .head_index  (head_index),
     .normal      (),
     .done        (),
@@ -200,6 +213,7 @@
   // discards
   logic local_discard;
   logic prestart_discard;
+  logic lost_discard;
   logic background_discard;
   logic discard;
 
@@ -214,8 +228,10 @@
   // heads, so that a start it is waiting for is never dropped.
   assign prestart_discard = link_up & complete & ~running & ~waiting_valid & ~adm_take &
                             ((head_index != 4'd0) | (complete_count >= PRESTART_LIMIT));
+  // A lost start goes once whole, and skip then takes the rest of its symbol.
+  assign lost_discard = link_up & complete & lost_head;
   assign background_discard = link_up & complete & (head_mode | ~synced | (skip & ~head_start))
-                            | prestart_discard;
+                            | prestart_discard | lost_discard;
   assign discard = local_discard | background_discard;
   assign free_discard = discard;
 
@@ -227,6 +243,24 @@
   logic        cont_pair_q;
   logic        cont_normal_q;
 
+  // After a lost start the next local symbol start adds zero at once, unless
+  // a known start has reached the head. Before the first admission only a
+  // lost start after symbol 13 can stand where symbol 0 begins.
+  logic lost_pending;
+  logic lost_zero;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n || !link_up) begin
+      lost_pending <= 1'b0;
+    end else if (lost_discard & (running | (current_index == 4'd13))) begin
+      lost_pending <= 1'b1;
+    end else if ((adm_take & adm_sym) | (consume & known_start)) begin
+      lost_pending <= 1'b0;
+    end
+  end
+
+  assign lost_zero = lost_pending & ~known_start & sym_normal;
+
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       sym_done_q <= 16'd0;
@@ -237,7 +271,7 @@
       cont_normal_q <= 1'b0;
     end else begin
       // A decision on a head that is dropped in the same cycle is void.
-      sym_done_q <= prestart_discard ? 16'd0 : sym_done;
+      sym_done_q <= prestart_discard ? 16'd0 : (sym_done | {16{lost_zero}});
       sym_pair_q <= sym_pair;
       sym_normal_q <= sym_normal;
       cont_done_q <= cont_done & ~prestart_discard;
@@ -281,10 +315,10 @@
       skip <= 1'b0;
     end else if (consume) begin
       head_slot <= head_slot + STEP;
-      if (head_start) begin
+      if (known_start) begin
         current_index <= head_index;
       end
-      if (local_discard & waiting_set_skip) begin
+      if ((local_discard & waiting_set_skip) | lost_head) begin
         skip <= 1'b1;
       end else if (head_start) begin
         skip <= 1'b0;
diff -ru a/rtl/bfn_chain.sv b/rtl/bfn_chain.sv
--- a/rtl/bfn_chain.sv
+++ b/rtl/bfn_chain.sv
@@ -79,6 +79,7 @@
   logic         mark_push;
   logic [9:0]   mark_slot;
   logic [3:0]   mark_index;
+  logic         mark_lost;
   logic         sub_done;
   logic         marker_error;
   logic         head_mode;
@@ -123,6 +124,7 @@
     .mark_push    (mark_push),
     .mark_slot    (mark_slot),
     .mark_index   (mark_index),
+    .mark_lost    (mark_lost),
     .sub_done     (sub_done),
     .marker_error (marker_error)
   );
@@ -184,6 +186,7 @@
     .mark_push      (mark_push),
     .mark_slot      (mark_slot),
     .mark_index     (mark_index),
+    .mark_lost      (mark_lost),
     .sub_done       (sub_done),
     .marker_error   (marker_error),
     .cfg_chain_head (cfg_chain_head),
diff -ru a/rtl/bfn_control.sv b/rtl/bfn_control.sv
--- a/rtl/bfn_control.sv
+++ b/rtl/bfn_control.sv
@@ -220,7 +220,13 @@
   assign cfg_next_bank = core_config[2];
   assign cfg_beam_mask = core_config[18:3];
   assign cfg_group_mask = core_config[34:19];
-  assign cfg_symbol_len = core_config[46:35];
+
+  // SYMBOL_LEN reads back as written, and 0 or a value above 3456 stands
+  // for 3456, so the core's units get the length in force.
+  logic [11:0] core_symbol_len;
+
+  assign core_symbol_len = core_config[46:35];
+  assign cfg_symbol_len = ((core_symbol_len == 12'd0) | (core_symbol_len > 12'd3456)) ? 12'd3456 : core_symbol_len;
 
   ctl_row_receiver u_row_receiver (
     .core_clk      (core_clk),
diff -ru a/rtl/bfn_link_rx.sv b/rtl/bfn_link_rx.sv
--- a/rtl/bfn_link_rx.sv
+++ b/rtl/bfn_link_rx.sv
@@ -6,7 +6,9 @@
 // subcarrier starts on a double word. After link-up, and in chain-head mode,
 // words are dropped until the first word of a subcarrier carries up_sym, of
 // any index. Before the local input's first admission after a core reset
-// that holds only with symbols of 128 subcarriers or more. Freed and dropped
+// that holds only with symbols of 128 subcarriers or more. Once synchronized
+// we count the subcarriers of each symbol, and a first word without up_sym
+// after SYMBOL_LEN of them is queued as a lost start. Freed and dropped
 // words are returned as credits, one pulse per cycle, and the link-up cycle
 // loads the whole depth.
 
@@ -40,6 +42,7 @@
   output logic         mark_push,
   output logic [9:0]   mark_slot,
   output logic [3:0]   mark_index,
+  output logic         mark_lost,
   output logic         sub_done,
   output logic         marker_error
 );
@@ -132,18 +135,35 @@
     end
   end
 
+  // subcarriers left in the upstream symbol
+  logic [11:0] remaining;
+  logic        lost_start;
+  logic        symbol_start;
+
+  assign lost_start = first & ~sym_q & synced & (remaining == 12'd0);
+  assign symbol_start = sym_q | lost_start;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n || !link_up) begin
+      remaining <= 12'd0;
+    end else if (accept & first) begin
+      remaining <= symbol_start ? cfg_symbol_len - 12'd1 : remaining - 12'd1;
+    end
+  end
+
   assign write_valid = accept;
   assign write_slot = slot;
   assign write_data = data_q;
 
-  assign mark_push = accept & first & sym_q;
+  assign mark_push = accept & first & symbol_start;
   assign mark_slot = slot;
   assign mark_index = sym_index_q;
+  assign mark_lost = lost_start;
 
   assign sub_done = accept & last;
 
   // A marker inside a subcarrier is ignored, and the word is kept.
-  assign marker_error = accept & ~first & sym_q;
+  assign marker_error = accept & (first ? lost_start : sym_q);
 
   // credit return
   logic [10:0] owed;
