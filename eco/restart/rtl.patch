diff -ru a/rtl/bfn_align_pairing.sv b/rtl/bfn_align_pairing.sv
--- a/rtl/bfn_align_pairing.sv
+++ b/rtl/bfn_align_pairing.sv
@@ -16,7 +16,8 @@
 // the cycle after the discard, and its words take two more cycles to arrive.
 
 module bfn_align_pairing #(
-  parameter int NUM_PAIRS = 8
+  parameter int NUM_PAIRS = 8,
+  parameter int DEPTH = 1024
 ) (
   input  logic       core_clk,
   input  logic       rst_n,
@@ -24,6 +25,7 @@
 
   input  logic       link_up,
   input  logic       synced,
+  input  logic       running,
   input  logic       mark_push,
   input  logic [9:0] mark_slot,
   input  logic [3:0] mark_index,
@@ -48,6 +50,13 @@
   localparam logic [9:0] STEP = 10'((NUM_PAIRS % 2 == 1) ? NUM_PAIRS + 1 : NUM_PAIRS);
   localparam int MARKS = 8;
 
+  // Before the first admission the buffer keeps at most this many complete
+  // subcarriers, so that the sender still holds the credits of a 192-cycle
+  // round trip and of the latency at both ends.
+  localparam int ROUND_TRIP = 192;
+  localparam int LATENCY = 64;
+  localparam logic [7:0] PRESTART_LIMIT = 8'((DEPTH - ROUND_TRIP - LATENCY) / STEP);
+
   // buffered upstream subcarriers
   logic [9:0] head_slot;
   logic [7:0] complete_count;
@@ -190,6 +199,7 @@
 
   // discards
   logic local_discard;
+  logic prestart_discard;
   logic background_discard;
   logic discard;
 
@@ -198,7 +208,14 @@
   // In chain-head mode, and while not synced, a complete subcarrier has no
   // local partner and is dropped at once. That covers the rest of one that
   // was open when chain-head mode began. So is one inside a skipped symbol.
-  assign background_discard = link_up & complete & (head_mode | ~synced | (skip & ~head_start));
+  // Before the first admission after a core reset, only subcarriers of
+  // symbol 0 are kept, and the oldest goes once the buffer is at its limit.
+  // Once the slot start waits for its decision, the table alone takes the
+  // heads, so that a start it is waiting for is never dropped.
+  assign prestart_discard = link_up & complete & ~running & ~waiting_valid & ~adm_take &
+                            ((head_index != 4'd0) | (complete_count >= PRESTART_LIMIT));
+  assign background_discard = link_up & complete & (head_mode | ~synced | (skip & ~head_start))
+                            | prestart_discard;
   assign discard = local_discard | background_discard;
   assign free_discard = discard;
 
@@ -219,10 +236,11 @@
       cont_pair_q <= 1'b0;
       cont_normal_q <= 1'b0;
     end else begin
-      sym_done_q <= sym_done;
+      // A decision on a head that is dropped in the same cycle is void.
+      sym_done_q <= prestart_discard ? 16'd0 : sym_done;
       sym_pair_q <= sym_pair;
       sym_normal_q <= sym_normal;
-      cont_done_q <= cont_done;
+      cont_done_q <= cont_done & ~prestart_discard;
       cont_pair_q <= cont_pair;
       cont_normal_q <= cont_normal;
     end
@@ -307,7 +325,8 @@
     if (!rst_n) begin
       st_slip <= 1'b0;
     end else begin
-      st_slip <= local_discard | slip_zero | marker_error | mark_overflow;
+      // Stale heads that the restart's slot start discards are no slip.
+      st_slip <= (local_discard & running) | slip_zero | marker_error | mark_overflow;
     end
   end
 
diff -ru a/rtl/bfn_chain.sv b/rtl/bfn_chain.sv
--- a/rtl/bfn_chain.sv
+++ b/rtl/bfn_chain.sv
@@ -36,6 +36,7 @@
   output logic                    dn_tx_online,
 
   input  logic                    cfg_chain_head,
+  input  logic [11:0]             cfg_symbol_len,
 
   input  logic                    adm_valid,
   input  logic                    adm_sym,
@@ -111,6 +112,7 @@
     .online       (online),
     .head_mode    (head_mode),
     .running      (running),
+    .cfg_symbol_len (cfg_symbol_len),
     .free_discard (free_discard),
     .free_reads   (free_reads),
     .link_up      (up_link_up),
@@ -170,13 +172,15 @@
   logic [9:0] commit_base;
 
   bfn_align_pairing #(
-    .NUM_PAIRS (NUM_PAIRS)
+    .NUM_PAIRS (NUM_PAIRS),
+    .DEPTH     (DEPTH)
   ) u_pairing (
     .core_clk       (core_clk),
     .rst_n          (rst_n),
     .scan_en        (scan_en),
     .link_up        (up_link_up),
     .synced         (synced),
+    .running        (running),
     .mark_push      (mark_push),
     .mark_slot      (mark_slot),
     .mark_index     (mark_index),
diff -ru a/rtl/bfn_link_rx.sv b/rtl/bfn_link_rx.sv
--- a/rtl/bfn_link_rx.sv
+++ b/rtl/bfn_link_rx.sv
@@ -5,8 +5,10 @@
 // consecutive slots, with one slot skipped after an odd count so that every
 // subcarrier starts on a double word. After link-up, and in chain-head mode,
 // words are dropped until the first word of a subcarrier carries up_sym, of
-// any index, once the local input runs. Freed and dropped words are returned
-// as credits, one pulse per cycle, and the link-up cycle loads the whole depth.
+// any index. Before the local input's first admission after a core reset
+// that holds only with symbols of 128 subcarriers or more. Freed and dropped
+// words are returned as credits, one pulse per cycle, and the link-up cycle
+// loads the whole depth.
 
 module bfn_link_rx #(
   parameter int NUM_PAIRS = 8,
@@ -26,6 +28,7 @@
   input  logic         online,
   input  logic         head_mode,
   input  logic         running,
+  input  logic [11:0]  cfg_symbol_len,
   input  logic         free_discard,
   input  logic [1:0]   free_reads,
 
@@ -102,9 +105,12 @@
 
   assign first = (position == '0);
   assign last = (position == POS_WIDTH'(NUM_PAIRS - 1));
-  // Nothing is kept before the local input has admitted its first subcarrier
-  // after a core reset, so that no stale upstream symbols wait in the buffer.
-  assign sync_point = sym_q & running;
+  // A slot of shorter symbols fits in the buffer, so a symbol 0 kept before
+  // the first admission could belong to the previous slot.
+  logic long_symbols;
+
+  assign long_symbols = (cfg_symbol_len >= 12'd128) | (cfg_symbol_len == 12'd0);
+  assign sync_point = sym_q & (running | long_symbols);
   assign accept = valid_q & link_up & (~first | (~head_mode & (synced | sync_point)));
   assign drop = valid_q & link_up & ~accept;
 
diff -ru a/rtl/rumonge_bfn.sv b/rtl/rumonge_bfn.sv
--- a/rtl/rumonge_bfn.sv
+++ b/rtl/rumonge_bfn.sv
@@ -353,6 +353,7 @@
     .dn_rx_online   (dn_rx_online),
     .dn_tx_online   (dn_tx_online),
     .cfg_chain_head (cfg_chain_head),
+    .cfg_symbol_len (cfg_symbol_len),
     .adm_valid      (adm_valid),
     .adm_sym        (adm_sym),
     .adm_sym_index  (adm_sym_index),
