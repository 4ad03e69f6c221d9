diff --git a/rtl/rumonge_bfn.sv b/rtl/rumonge_bfn_b12.sv
similarity index 97%
rename from rtl/rumonge_bfn.sv
rename to rtl/rumonge_bfn_b12.sv
index 823f5c0..84d25e0 100644
--- a/rtl/rumonge_bfn.sv
+++ b/rtl/rumonge_bfn_b12.sv
@@ -1,7 +1,9 @@
-// rumonge-bfn, uplink beam-domain reduction node
+// rumonge-bfn, uplink beam-domain reduction node: the 12-beam derivative
 
-module rumonge_bfn #(
-  parameter int NUM_TILES = 16
+// The tile count is a local parameter, so that every tool that reads this
+// top builds the 12-tile node whatever it passes for NUM_TILES.
+module rumonge_bfn_b12 #(
+  localparam int NUM_TILES = 12
 ) (
   input  logic                 core_clk,
   input  logic                 core_rst_n,
