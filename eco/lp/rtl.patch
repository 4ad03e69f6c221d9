--- a/rtl/beam_tile.sv
+++ b/rtl/beam_tile.sv
@@ -5,7 +5,8 @@
 // completes a sum, which is rounded half-up into the result register. The loader
 // fills the shadow register during a PRB group, and bc_swap on beat 0 of the next
 // group copies it to the active register. Every register group sits behind its
-// own clock gate under a root gate, and all their enables are registered here.
+// own clock gate under a root gate, and all their enables are registered here
+// but the weight load register's, which opens on the weight beat itself.
 
 module beam_tile (
   input  logic        core_clk,
@@ -76,7 +77,21 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  // The weight load register takes a word only with its beat, which comes in
+  // a few cycles of a PRB group, so its gate opens on wt_valid itself. The
+  // port is timed like the data that it qualifies, and the shadow reads the
+  // register only in the cycle after a beat.
+  logic load_clk;
+
+  bfn_clock_gate u_load_gate (
+    .clk       (core_clk),
+    .rst_n     (rst_n),
+    .enable    (wt_valid),
+    .scan_en   (scan_en),
+    .gated_clk (load_clk)
+  );
+
+  always_ff @(posedge load_clk) begin
     load_index <= wt_index;
     load_data <= wt_data;
   end
