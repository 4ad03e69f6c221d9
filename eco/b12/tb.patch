diff -ru a/tb/checks/operand_hold_tb.sv b/tb/checks/operand_hold_tb.sv
--- a/tb/checks/operand_hold_tb.sv
+++ b/tb/checks/operand_hold_tb.sv
@@ -10,7 +10,7 @@
 
 module operand_hold_tb;
 
-  localparam int NUM_TILES = 16;
+  localparam int NUM_TILES = 12;
   localparam logic [15:0] BEAM_MASK_ADDRESS = 16'h0004;
 
   rumonge_bfn_tb u_bench ();
diff -ru a/tb/checks/reset_x_tb.sv b/tb/checks/reset_x_tb.sv
--- a/tb/checks/reset_x_tb.sv
+++ b/tb/checks/reset_x_tb.sv
@@ -4,7 +4,7 @@
 
 module reset_x_tb;
 
-  localparam int NUM_TILES = 16;
+  localparam int NUM_TILES = 12;
   localparam int RESET_CYCLES = 32;
   localparam int RUN_CYCLES = 600;
   localparam realtime CORE_PERIOD = 0.889;
@@ -52,7 +52,7 @@
   logic                 ahb_hresp;
   logic [NUM_TILES+5:0] scan_out;
 
-  rumonge_bfn dut (.*);
+  rumonge_bfn_b12 dut (.*);
 
   always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
   always #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
diff -ru a/tb/checks/scan_flush_top.sv b/tb/checks/scan_flush_top.sv
--- a/tb/checks/scan_flush_top.sv
+++ b/tb/checks/scan_flush_top.sv
@@ -1,7 +1,7 @@
 // The node in shift mode, for the scan flush: both clocks run together
 
 module scan_flush_dut #(
-  parameter int CHAINS = 22
+  parameter int CHAINS = 18
 ) (
   input  logic              clock,
   input  logic [CHAINS-1:0] scan_in,
@@ -20,7 +20,7 @@
   logic         ahb_hreadyout;
   logic         ahb_hresp;
 
-  rumonge_bfn u_node (
+  rumonge_bfn_b12 u_node (
     .core_clk      (clock),
     .core_rst_n    (1'b1),
     .ant_valid     (1'b0),
diff -ru a/tb/rumonge_bfn_tb.sv b/tb/rumonge_bfn_tb.sv
--- a/tb/rumonge_bfn_tb.sv
+++ b/tb/rumonge_bfn_tb.sv
@@ -22,7 +22,7 @@
 
   import bench_pkg::*;
 
-  parameter int NUM_TILES = 16;
+  parameter int NUM_TILES = 12;
   localparam int SCAN_CHAINS = NUM_TILES + 6;
   localparam realtime FABRIC_PERIOD_NS = 4.0;
 
@@ -91,7 +91,7 @@
   logic [SCAN_CHAINS-1:0] scan_in = '0;
   logic [SCAN_CHAINS-1:0] scan_out;
 
-  rumonge_bfn `BFN_DUT_PARAMETERS dut (
+  rumonge_bfn_b12 `BFN_DUT_PARAMETERS dut (
     .core_clk      (core_clk),
     .core_rst_n    (core_rst_n),
     .ant_valid     (ant_valid),
@@ -1075,10 +1075,12 @@
     bring_up();
     // every group gets weights for the enabled tiles, so that a group wrongly taken as active shows
     for (int group = 0; group < 16; group++) begin
-      write_weights(0, group, STYLE_RANDOM, 1'b0, 16'h8421);
+      write_weights(0, group, STYLE_RANDOM, 1'b0, 16'h04A1);
     end
     config_write(ADDR_SYMBOL_LEN, 32'd3456);
-    config_write(ADDR_BEAM_MASK, 32'h0000_8421);
+    // Beams 0, 5, 7 and 10 run, one in each tile row, with two in the middle column and one in
+    // each outer column. The 16-tile mask 0x8421 would leave only three at 12 tiles.
+    config_write(ADDR_BEAM_MASK, 32'h0000_04A1);
     config_write(ADDR_GROUP_MASK, 32'h0000_8421);
     set_ctrl(1'b0, 1'b1, 1'b0);
     u_upstream.lead = $urandom_range(prestart_limit - 8, 24);
@@ -1542,9 +1544,9 @@
   function automatic void check_lag(int g, string what);
     $display("%s: upstream start of symbol %0d %0d cycles after the local one, which waited %0d cycles", what, g,
              upstream_lag(g), loc[g].start_wait);
-    if (upstream_lag(g) < 8 * 127 || upstream_lag(g) > 8 * 128) begin
-      fail($sformatf("bench: the upstream start of symbol %0d came %0d cycles after the local one, expected 128 subcarriers",
-                     g, upstream_lag(g)));
+    if (upstream_lag(g) < earliest_lag(g) || upstream_lag(g) > 8 * 128) begin
+      fail($sformatf("bench: the upstream start of symbol %0d came %0d cycles after the local one, expected %0d to %0d",
+                     g, upstream_lag(g), earliest_lag(g), 8 * 128));
     end
   endfunction
 
@@ -1553,6 +1555,19 @@
   localparam int LAG_LEAD = 2;
   localparam int LATE_128 = 8 * (127 + LAG_LEAD);
 
+  // Lag of a held start with the upstream node as far ahead as its allowance lets it. Below 8 words a
+  // subcarrier the node sends faster than the source and runs up to that allowance, which counts its
+  // own subcarriers against the source's, so every upstream subcarrier that the plan lacks before the
+  // start lets it lead by one more.
+  function automatic longint earliest_lag(int g);
+    int missing;
+    missing = 0;
+    for (int i = 0; i < g; i++) begin
+      missing += loc[i].length - ups[i].length;
+    end
+    return longint'(LATE_128 + num_pairs - 8 * (LAG_LEAD + 1 + missing));
+  endfunction
+
   // The reference stream holds these starts back, and the lost stream holds back its lost starts.
   function automatic bit stream_late(int offset);
     return offset == 6 || offset == 14 || offset == 19 || offset == 27;
@@ -2765,6 +2780,7 @@
     int g;
     int waited;
     int long_symbol;
+    int stalled_words;
     int resyncs;
     int slot_sizes[5] = '{2, 14, 3, 3, 3};
     watchdog_cycles = 18000;
@@ -2862,8 +2878,10 @@
 
     // A faulty downstream node returns 24 credits more than the depth (1024 words at 16 tiles) after
     // a restart, while the node is idle, and then frees nothing. The node holds no more credits than
-    // the depth, so it sends that many words of a longer symbol and stops.
+    // the depth and reserves them a whole subcarrier at a time, so it sends the whole subcarriers that
+    // fit in the depth (1020 words at 12 tiles) of a longer symbol and stops.
     long_symbol = up_depth_max / num_pairs + 8;
+    stalled_words = (up_depth_max / num_pairs) * num_pairs;
     config_write(ADDR_SYMBOL_LEN, 32'(long_symbol));
     $display("[cycle %0d] downstream neighbour reset, returning %0d credits", cycle, u_downstream.depth + 24);
     u_downstream.extra_credits = 24;
@@ -2886,9 +2904,9 @@
     g = plan_symbol(1'b1, long_symbol, STYLE_RANDOM, STYLE_RANDOM, 0);
     wait_source_at(g, long_symbol - 16);
     core_cycles(600);
-    if (dn_epoch_words != up_depth_max || dn_epoch_credits != u_downstream.depth + 24) begin
+    if (dn_epoch_words != stalled_words || dn_epoch_credits != u_downstream.depth + 24) begin
       fail($sformatf("downstream: %0d words sent on %0d credits from a stalled receiver, expected %0d words",
-                     dn_epoch_words, dn_epoch_credits, up_depth_max));
+                     dn_epoch_words, dn_epoch_credits, stalled_words));
     end
     u_downstream.stall = 1'b0;
     drain();
@@ -2923,7 +2941,8 @@
     wait_source_at(1, 5);
     set_ctrl(1'b1, 1'b1, 1'b0);
     wait_source_at(2, 5);
-    config_write(ADDR_BEAM_MASK, 32'h0000_8421);
+    // four beams, one in each tile row, as in the partial-load run (0x8421 leaves three at 12 tiles)
+    config_write(ADDR_BEAM_MASK, 32'h0000_04A1);
     wait_source_at(3, 5);
     config_write(ADDR_GROUP_MASK, 32'h0000_FFFE);
     wait_source_at(4, 5);
@@ -3221,7 +3240,7 @@
     int next_beat;
     string dir;
 
-    dir = {"tests/cases/", name, "/"};
+    dir = {"build/b12/src/tests/cases/", name, "/"};
     vector_beat.delete();
     vector_flags.delete();
     vector_up_data.delete();
@@ -3380,9 +3399,9 @@
     int cases;
     watchdog_cycles = 60000;
     bring_up();
-    fd = $fopen("tests/cases/index.txt", "r");
+    fd = $fopen("build/b12/src/tests/cases/index.txt", "r");
     if (fd == 0) begin
-      fail("vectors: cannot open tests/cases/index.txt");
+      fail("vectors: cannot open build/b12/src/tests/cases/index.txt");
       return;
     end
     cases = 0;
