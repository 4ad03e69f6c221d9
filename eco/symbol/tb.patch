diff -ru a/tb/bench_antenna_source.sv b/tb/bench_antenna_source.sv
--- a/tb/bench_antenna_source.sv
+++ b/tb/bench_antenna_source.sv
@@ -30,8 +30,9 @@
   bit presenting = 1'b0;
   bit start_pending = 1'b0;
   int gap = 0;
-  // edges at which the beat on offer was held off
+  // edges at which the beat on offer was held off, and those of the subcarrier on offer while run is set
   int held_edges = 0;
+  int subcarrier_held = 0;
   longint beats_accepted = 0;
   longint symbol_start_cycle[MAX_SYMBOLS];
 
@@ -88,6 +89,9 @@
     if (valid === 1'b1 && ready !== 1'b1) begin
       local_stall_cycles++;
       held_edges++;
+      if (core_cfg.run && cycle > run_set_cycle + RUN_RESUME_CYCLES) begin
+        subcarrier_held++;
+      end
     end
 
     // beat accepted at this edge
@@ -111,6 +115,13 @@
       held_edges = 0;
       if (beat == 7) begin
         local_subcarrier_done(g, k);
+        if (k == 0) begin
+          loc[g].start_wait = subcarrier_held;
+        end
+        if (subcarrier_held > loc[g].worst_wait) begin
+          loc[g].worst_wait = subcarrier_held;
+        end
+        subcarrier_held = 0;
       end
       presenting = 1'b0;
       beat++;
diff -ru a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -122,6 +122,9 @@
     bit restart;
     int held_at_start;
     int held_at_admission;
+    // cycles in which the antenna input held off a beat of the first subcarrier, and of the worst one
+    int start_wait;
+    int worst_wait;
   } local_symbol_t;
 
   // upstream symbols, one for each local symbol
@@ -139,6 +142,11 @@
     int prestart_epoch;
     // a start that the receiver may or may not have kept, because it came with the first admission
     bit start_unsure;
+    // cycles for which the upstream node holds subcarrier late_at back, as a node that lags there
+    int late;
+    int late_at;
+    // up_sym_index on the words without up_sym, where it is undefined; -1 for a random one
+    int blind_index;
   } upstream_symbol_t;
 
   local_symbol_t loc[MAX_SYMBOLS];
@@ -190,6 +198,11 @@
   longint pending_sync_cycle[$];
   int pending_sync_g[$];
 
+  // last write that set CTRL.run again; the core may stay stopped until its snapshot arrives, within
+  // 64 cycles, and the input goes on at a beat boundary
+  longint run_set_cycle = -1000;
+  localparam int RUN_RESUME_CYCLES = 80;
+
   // antenna source progress, used to pace the upstream node
   int local_position = 0;
   int source_symbol = 0;
@@ -279,6 +292,7 @@
     source_symbol = 0;
     local_stall_cycles = 0;
     max_drift = 64;
+    run_set_cycle = -1000;
     expected.delete();
   endfunction
 
@@ -454,6 +468,8 @@
     loc[g].restart = 1'b0;
     loc[g].held_at_start = 0;
     loc[g].held_at_admission = 0;
+    loc[g].start_wait = 0;
+    loc[g].worst_wait = 0;
     ups[g].index = plan_index;
     ups[g].length = length;
     ups[g].mark = 1'b1;
@@ -464,6 +480,9 @@
     ups[g].prestart_cycle = -1;
     ups[g].prestart_epoch = -1;
     ups[g].start_unsure = 1'b0;
+    ups[g].late = 0;
+    ups[g].late_at = 0;
+    ups[g].blind_index = -1;
     plan_index = (plan_index + 1) % 16;
     loc_count = g + 1;
     ups_count = g + 1;
@@ -602,6 +621,9 @@
 
   // an AHB register write that got OKAY
   function automatic void register_written(logic [15:0] addr, logic [31:0] data);
+    if (addr == ADDR_CTRL && data[1] && !fabric_cfg.run) begin
+      run_set_cycle = cycle;
+    end
     case (addr)
       ADDR_CTRL: begin
         fabric_cfg.chain_head = data[0];
diff -ru a/tb/bench_upstream_node.sv b/tb/bench_upstream_node.sv
--- a/tb/bench_upstream_node.sv
+++ b/tb/bench_upstream_node.sv
@@ -228,6 +228,11 @@
     late = g == late_symbol && k == 0 && p == 0 && late_cycles > 0;
     if (late && view_up) begin
       late_cycles--;
+    end else if (!raw_mode && g < ups_count && k == ups[g].late_at && p == 0 && ups[g].late > 0) begin
+      late = 1'b1;
+      if (view_up) begin
+        ups[g].late--;
+      end
     end
     w = '0;
     w.online = level;
@@ -252,7 +257,7 @@
         !(gap_permille > 0 && $urandom_range(999) < gap_permille)) begin
       w.valid = 1'b1;
       w.sym = (ups[g].mark && k == 0 && p == 0) || (g == stray_g && k == stray_k && p == stray_p);
-      w.index = 4'(ups[g].index);
+      w.index = w.sym ? 4'(ups[g].index) : ((ups[g].blind_index >= 0) ? 4'(ups[g].blind_index) : 4'($urandom));
       w.data = upstream_word(g, k, p);
       wg = g;
       wk = k;
diff -ru a/tb/rumonge_bfn_tb.sv b/tb/rumonge_bfn_tb.sv
--- a/tb/rumonge_bfn_tb.sv
+++ b/tb/rumonge_bfn_tb.sv
@@ -823,6 +823,9 @@
     reg_check(ADDR_STATUS, expected_value, mask, what);
   endtask
 
+  // set once the node is up, so that a later part of the run goes on from there
+  bit brought_up = 1'b0;
+
   // resets from time zero, held for more than 32 cycles of each clock, released at random phases
   task automatic bring_up(bit upstream = 1'b1);
     logic [31:0] value;
@@ -857,6 +860,7 @@
 
     u_downstream.online_request = 1'b1;
     u_upstream.online_request = upstream;
+    brought_up = 1'b1;
   endtask
 
   // Core reset at a random phase within a core cycle, never on a clock edge, where the port checks
@@ -1456,10 +1460,663 @@
     check_cost(restart + 1, restart + 1, 0, "symbol 1 after a restart at the prestart limit");
   endtask
 
-  // upstream symbols one short, one long, one without up_sym, and an up_sym inside a subcarrier
+  // ---------------------------------------------------------------------------------------------
+  // lost and extra symbol markers
+
+  // Both streams played out and every credit back, so that the next part starts from a settled link.
+  task automatic settle_links();
+    int waited;
+    drain(4000);
+    waited = 0;
+    while (!u_upstream.finished() && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!u_upstream.finished()) begin
+      fail($sformatf("bench: the upstream node stopped at symbol %0d subcarrier %0d", u_upstream.g, u_upstream.k));
+    end
+    check_up_credits_returned();
+  endtask
+
+  // A new SYMBOL_LEN with both nodes held at a symbol boundary, so that the receiver counts the next
+  // upstream symbol with it.
+  task automatic change_symbol_len(int length);
+    u_upstream.hold = 1'b1;
+    config_write(ADDR_SYMBOL_LEN, 32'(length));
+    reg_check(ADDR_SYMBOL_LEN, 32'(length), 32'hFFFF_FFFF, "as written");
+    core_cycles(SETTLE_CYCLES);
+    u_upstream.hold = 1'b0;
+  endtask
+
+  // The antenna source waits at its next symbol start until the upstream node leads by this much.
+  task automatic upstream_ahead(int lead, bit resume = 1'b1);
+    int waited;
+    u_source.hold = 1'b1;
+    u_upstream.lead = lead;
+    waited = 0;
+    while (u_upstream.seq - local_position < lead && !u_upstream.finished() && waited < 8 * lead + 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    u_source.hold = !resume;
+  endtask
+
+  // A lost start may hold the antenna input two cycles longer than the same start with its marker and
+  // the upstream node 128 subcarriers behind, because its discard and the decision it allows are
+  // registered one after the other.
+  function automatic void check_lost_wait(int g, int reference, string what);
+    $display("%s: symbol %0d waited %0d cycles at its start, the same start with its marker %0d", what, g,
+             loc[g].start_wait, loc[reference].start_wait);
+    if (loc[g].start_wait > loc[reference].start_wait + 2) begin
+      fail($sformatf("%s: the antenna input waited %0d cycles at the start of symbol %0d, over the %0d + 2 of the same start with its marker and the upstream node 128 subcarriers behind",
+                     what, loc[g].start_wait, g, loc[reference].start_wait));
+    end
+  endfunction
+
+  // no subcarrier of symbols first to last waited longer than with the upstream node at the largest skew
+  function automatic void check_waits(int first, int last, int skew_wait, string what);
+    int worst;
+    int at;
+    worst = 0;
+    at = first;
+    for (int g = first; g <= last; g++) begin
+      if (loc[g].recorded && loc[g].worst_wait > worst) begin
+        worst = loc[g].worst_wait;
+        at = g;
+      end
+    end
+    $display("%s: longest wait of the antenna input %0d cycles (symbol %0d), %0d with the upstream node 128 subcarriers behind",
+             what, worst, at, skew_wait);
+    if (worst > skew_wait + 2) begin
+      fail($sformatf("%s: the antenna input waited %0d cycles in symbol %0d, over the %0d + 2 of an upstream node 128 subcarriers behind",
+                     what, worst, at, skew_wait));
+    end
+  endfunction
+
+  // upstream start of symbol g against the local one, in cycles
+  function automatic longint upstream_lag(int g);
+    return ups[g].port_cycle - u_source.symbol_start_cycle[g];
+  endfunction
+
+  // a start held back by LATE_128 lags the local one by the largest skew
+  function automatic void check_lag(int g, string what);
+    $display("%s: upstream start of symbol %0d %0d cycles after the local one, which waited %0d cycles", what, g,
+             upstream_lag(g), loc[g].start_wait);
+    if (upstream_lag(g) < 8 * 127 || upstream_lag(g) > 8 * 128) begin
+      fail($sformatf("bench: the upstream start of symbol %0d came %0d cycles after the local one, expected 128 subcarriers",
+                     g, upstream_lag(g)));
+    end
+  endfunction
+
+  // A start held back this long reaches the node 128 subcarriers after the local one, with the upstream
+  // node otherwise two subcarriers ahead.
+  localparam int LAG_LEAD = 2;
+  localparam int LATE_128 = 8 * (127 + LAG_LEAD);
+
+  // The reference stream holds these starts back, and the lost stream holds back its lost starts.
+  function automatic bit stream_late(int offset);
+    return offset == 6 || offset == 14 || offset == 19 || offset == 27;
+  endfunction
+
+  // Lost markers at symbol 6 (a middle one), 14 (the first of a slot), 19 and 20 (two in a row) and 27
+  // (the last of a slot). Symbol 10 is five subcarriers short on both nodes, so the upstream start of
+  // symbol 11 comes early to the count, which starts again there.
+  function automatic bit stream_lost(int offset);
+    return offset == 6 || offset == 14 || offset == 19 || offset == 20 || offset == 27;
+  endfunction
+
+  localparam int STREAM_SYMBOLS = 31;
+  localparam int EARLY_AT = 10;
+  int stream_reference[STREAM_SYMBOLS];
+  // wait of a start with its marker and the upstream node 128 subcarriers behind, in the last
+  // reference stream and in that of SYMBOL_LEN 128
+  int stream_skew_wait = 0;
+  int skew_wait_128 = 0;
+
+  // Two slots and three symbols at one SYMBOL_LEN. The reference stream has every marker, and the
+  // upstream node holds four starts back by 128 subcarriers. The lost streams lose the markers listed
+  // above, with the upstream node 128 subcarriers behind at the first of each or ahead throughout. Each
+  // lost marker costs its own symbol, every other symbol pairs in full, the early marker included, and
+  // no start waits longer than with its marker and the upstream node 128 subcarriers behind.
+  task automatic marker_stream(int length, bit faults, bit lag, int lead);
+    int first;
+    int g;
+    int lost;
+    int skew_wait;
+    string what;
+    what = $sformatf("SYMBOL_LEN %0d, %s, upstream node %s", length, faults ? "markers lost" : "every marker",
+                     lag ? "128 subcarriers behind at the lost starts" : $sformatf("%0d subcarriers ahead", lead));
+    $display("[cycle %0d] marker stream: %s", cycle, what);
+    u_source.hold = 1'b1;
+    max_drift = 0;
+    first = loc_count;
+    lost = 0;
+    for (int offset = 0; offset < STREAM_SYMBOLS; offset++) begin
+      g = plan_symbol(offset % 14 == 0, length, STYLE_RANDOM, STYLE_RANDOM, 0);
+      loc[g].expect_up = 1;
+      if (faults && stream_lost(offset)) begin
+        ups[g].mark = 1'b0;
+        loc[g].expect_up = 0;
+        lost++;
+      end
+      if (offset == EARLY_AT && length > 5) begin
+        loc[g].length = length - 5;
+        ups[g].length = length - 5;
+      end
+      if (lag && stream_late(offset)) begin
+        ups[g].late = LATE_128;
+      end
+    end
+    change_symbol_len(length);
+    if (lag) begin
+      u_upstream.lead = LAG_LEAD;
+      u_source.hold = 1'b0;
+    end else begin
+      upstream_ahead(lead);
+    end
+
+    // the lost start itself sets slip, well before the local symbol that it costs
+    if (faults && !lag && length >= 127) begin
+      wait_source_at(first + 5, 2);
+      reg_write(ADDR_STATUS, 32'h1);
+      wait_source_at(first + 5, 10);
+      check_status(32'h0, 32'h1, $sformatf("%s, before the lost start of symbol %0d", what, first + 6));
+      wait_source_at(first + 5, length - 4);
+      check_status(32'h1, 32'h1, $sformatf("%s, after the lost start of symbol %0d arrived", what, first + 6));
+    end
+    settle_links();
+    check_cost(first, first + STREAM_SYMBOLS - 1, lost, what);
+
+    if (!faults) begin
+      skew_wait = 0;
+      for (int offset = 0; offset < STREAM_SYMBOLS; offset++) begin
+        stream_reference[offset] = first + offset;
+        if (stream_late(offset)) begin
+          check_lag(first + offset, what);
+          if (loc[first + offset].start_wait > skew_wait) begin
+            skew_wait = loc[first + offset].start_wait;
+          end
+        end
+      end
+      if (length == 128) begin
+        skew_wait_128 = skew_wait;
+      end
+      stream_skew_wait = skew_wait;
+    end else begin
+      if (lag) begin
+        for (int offset = 0; offset < STREAM_SYMBOLS; offset++) begin
+          if (stream_lost(offset)) begin
+            check_lost_wait(first + offset, stream_reference[offset], what);
+          end
+        end
+      end
+      check_waits(first, first + STREAM_SYMBOLS - 1, stream_skew_wait, what);
+    end
+  endtask
+
+  // At SYMBOL_LEN 3456 a start with its marker and one without it, each held back by 128 subcarriers,
+  // and a lost marker with the upstream node 100 subcarriers ahead. The symbols before the lost ones are
+  // whole, so that the count finds them, and those after them are shorter, which the link allows.
+  // Release 1.1 waited at such a start until the upstream node had sent the whole lost symbol.
+  task automatic long_symbol_markers();
+    int first;
+    int reference;
+    int lag_lost;
+    int lead_lost;
+    int g;
+    string what;
+    what = "SYMBOL_LEN 3456";
+    u_source.hold = 1'b1;
+    max_drift = 0;
+    config_write(ADDR_GROUP_MASK, 32'h0000_0001);
+    first = plan_symbol(1'b1, 3456, STYLE_RANDOM, STYLE_RANDOM, 0);
+    reference = plan_symbol(1'b0, 400, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 3456, STYLE_RANDOM, STYLE_RANDOM, 0);
+    lag_lost = plan_symbol(1'b0, 400, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 3456, STYLE_RANDOM, STYLE_RANDOM, 0);
+    lead_lost = plan_symbol(1'b0, 400, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
+    for (int i = first; i <= g; i++) begin
+      loc[i].expect_up = 1;
+    end
+    ups[reference].late = LATE_128;
+    ups[lag_lost].late = LATE_128;
+    ups[lag_lost].mark = 1'b0;
+    ups[lead_lost].mark = 1'b0;
+    loc[lag_lost].expect_up = 0;
+    loc[lead_lost].expect_up = 0;
+    change_symbol_len(3456);
+    u_upstream.lead = LAG_LEAD;
+    u_source.hold = 1'b0;
+
+    // the upstream node gets ahead while the source waits at the lost start, which sets slip on arrival
+    wait_source_at(lead_lost - 1, 3000);
+    reg_write(ADDR_STATUS, 32'h1);
+    wait_source_at(lead_lost - 1, 3300);
+    check_status(32'h0, 32'h1, $sformatf("%s, before the lost start of symbol %0d", what, lead_lost));
+    upstream_ahead(100, 1'b0);
+    if (u_source.g != lead_lost || u_source.k != 0 || u_source.presenting) begin
+      fail("bench: the antenna source did not wait at the lost start while the upstream node got ahead");
+    end
+    core_cycles(2 * u_upstream.delay + 16);
+    check_status(32'h1, 32'h1, $sformatf("%s, lost start of symbol %0d arrived, local start not offered", what,
+                                         lead_lost));
+    u_source.hold = 1'b0;
+    settle_links();
+    config_write(ADDR_GROUP_MASK, 32'h0000_FFFF);
+
+    check_lag(reference, what);
+    check_cost(first, g, 2, what);
+    check_lost_wait(lag_lost, reference, $sformatf("%s, upstream node 128 subcarriers behind", what));
+    check_waits(first, g, loc[reference].start_wait, what);
+  endtask
+
+  // a core reset released at a random phase, with a register write whose address phase meets the first
+  // fabric edge after the release, which gets ERROR because the core is still seen in reset
+  task automatic core_reset_with_write(int cycles);
+    int id;
+    core_reset_assert(cycles);
+    core_cycles(cycles);
+    post_for_first_edge(ADDR_SYMBOL_LEN, 1'b1, 32'(fabric_cfg.symbol_len), EXPECT_ERROR, id);
+    core_rst_n = 1'b1;
+    $display("[cycle %0d] core reset released", cycle);
+    while (!u_ahb.done[id]) begin
+      @(posedge fabric_clk);
+    end
+  endtask
+
+  // The core is reset while the rest of a lost symbol is discarded. The count and the lost start go
+  // with the buffer, and the restart loses nothing, because the upstream start of the next slot arrives
+  // before the local one.
+  task automatic lost_marker_core_reset();
+    int first;
+    int restart;
+    int g;
+    string what;
+    what = "core reset after a lost marker";
+    first = loc_count;
+    for (int i = 0; i < 14; i++) begin
+      g = plan_symbol(i == 0, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+      loc[g].expect_up = 1;
+    end
+    ups[first + 11].mark = 1'b0;
+    loc[first + 11].expect_up = 0;
+    restart = plan_symbol(1'b1, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
+    for (int i = restart; i <= g; i++) begin
+      loc[i].expect_up = 1;
+    end
+    max_drift = 0;
+    upstream_ahead(60);
+    wait_source_at(first + 11, 40);
+    $display("[cycle %0d] %s: upstream node at symbol %0d subcarrier %0d", cycle, what, u_upstream.g, u_upstream.k);
+    if (u_upstream.g != first + 11) begin
+      fail("bench: the core reset does not fall while the rest of the lost symbol is discarded");
+    end
+    core_reset_with_write(40);
+    settle_links();
+    check_cost(first, first + 10, 0, $sformatf("%s, before it", what));
+    check_cost(restart, g, 0, $sformatf("%s, the restart", what));
+    if (!loc[restart].restart || ups[restart].port_cycle >= u_source.symbol_start_cycle[restart]) begin
+      fail("bench: the upstream slot start did not come before the local one after the reset");
+    end
+    check_waits(restart, g, skew_wait_128, what);
+  endtask
+
+  // Lost starts that the receiver finds before the first admission after a core reset. Only one after
+  // a start of index 13 stands where symbol 0 begins, and only it makes the restart's slot start add
+  // zero without waiting for the upstream node, until an upstream start of known index is consumed.
+  localparam int BEFORE_AFTER_13 = 0;
+  localparam int BEFORE_AFTER_12 = 1;
+  localparam int BEFORE_WAITING = 2;
+  localparam int BEFORE_TWO_LOST = 3;
+  localparam int BEFORE_NEXT_START = 4;
+
+  // Each case sends the upstream words up to a point, offers the slot start, holds the upstream node
+  // for 600 cycles and then lets it lead by 40 subcarriers:
+  //   AFTER_13: symbol 13, and symbol 0 without its marker. Symbol 0 adds zero at once, 1 pairs.
+  //   AFTER_12: symbol 12, and symbol 13 without its marker. The slot start waits and pairs.
+  //   WAITING: symbol 12, then with the slot start waiting 24 subcarriers of symbol 13 without its
+  //     marker, its words carrying index 1. The slot start must not weigh that index, so it waits and
+  //     pairs.
+  //   TWO_LOST: symbol 12, then 13 and 24 subcarriers of symbol 0 without markers, the words of 13
+  //     carrying index 13. The start before the second lost one is not known, so the slot start waits,
+  //     and adds zero when the start of symbol 1 comes.
+  //   NEXT_START: symbol 13, symbol 0 of 24 subcarriers without its marker, and the first subcarrier of
+  //     symbol 1, which the prestart rule discards. That start ends the zero, so the slot start waits,
+  //     and symbols 0 and 1 both add zero. The upstream node leads by more than a symbol here, which the
+  //     restart's bound of one symbol does not cover.
+  // Every lost start sets slip before the slot start is offered.
+  task automatic lost_marker_before_admission(int kind);
+    int tail;
+    int restart;
+    int g;
+    int waited;
+    int first_target;
+    int second_target;
+    bit zero_at_once;
+    string what;
+    case (kind)
+      BEFORE_AFTER_13: what = "lost start after symbol 13 before the first admission";
+      BEFORE_AFTER_12: what = "lost start after symbol 12 before the first admission";
+      BEFORE_WAITING: what = "lost start after symbol 12 while the slot start waits";
+      BEFORE_TWO_LOST: what = "two lost starts after symbol 12 before the first admission";
+      default: what = "lost start after symbol 13 and the next start before the first admission";
+    endcase
+    u_source.hold = 1'b1;
+    u_upstream.hold = 1'b1;
+    max_drift = 0;
+    plan_index = (kind == BEFORE_AFTER_13 || kind == BEFORE_NEXT_START) ? 13 : 12;
+    tail = plan_symbol(1'b0, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+    if (kind == BEFORE_AFTER_12 || kind == BEFORE_WAITING || kind == BEFORE_TWO_LOST) begin
+      g = plan_symbol(1'b0, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+      ups[g].mark = 1'b0;
+      ups[g].blind_index = (kind == BEFORE_WAITING) ? 1 : 13;
+      if (kind == BEFORE_WAITING) begin
+        ups[g].length = 24;
+      end
+    end
+    restart = plan_symbol(1'b1, (kind == BEFORE_TWO_LOST || kind == BEFORE_NEXT_START) ? 24 : 128, STYLE_RANDOM,
+                          STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
+    if (kind != BEFORE_AFTER_12 && kind != BEFORE_WAITING) begin
+      ups[restart].mark = 1'b0;
+    end
+    zero_at_once = kind == BEFORE_AFTER_13;
+    loc[restart].expect_up = (kind == BEFORE_AFTER_12 || kind == BEFORE_WAITING) ? 1 : 0;
+    loc[restart + 1].expect_up = (kind == BEFORE_NEXT_START) ? 0 : 1;
+    loc[restart + 2].expect_up = 1;
+    first_target = u_upstream.symbol_start_seq(restart);
+    case (kind)
+      BEFORE_AFTER_13, BEFORE_TWO_LOST: first_target += 24;
+      BEFORE_WAITING: first_target = u_upstream.symbol_start_seq(restart - 1);
+      BEFORE_NEXT_START: first_target = u_upstream.symbol_start_seq(restart + 1) + 1;
+      default: ;
+    endcase
+    second_target = u_upstream.symbol_start_seq(restart);
+    $display("[cycle %0d] %s", cycle, what);
+
+    core_reset_with_write(40);
+    reg_write(ADDR_STATUS, 32'h21);
+    while (cycle - up_link_change < 130) begin
+      @(posedge core_clk);
+    end
+
+    // the antenna input drops the symbols before the slot start, where the source waits
+    u_source.hold = 1'b0;
+    wait_source_at(restart - 1, 1);
+    u_source.hold = 1'b1;
+    wait_source_at(restart);
+    wait_links(1'b1);
+
+    // the upstream node sends up to the first target, with the slot start offered or not
+    upstream_to(first_target);
+    if (kind == BEFORE_WAITING) begin
+      offer_slot_start(restart);
+      core_cycles(64);
+      upstream_to(second_target);
+    end
+    check_status(32'h1, 32'h1, $sformatf("%s, lost start arrived", what));
+    offer_slot_start(restart);
+    core_cycles(600);
+    u_upstream.lead = 40;
+    u_upstream.hold = 1'b0;
+    settle_links();
+
+    check_cost(restart, restart + 2, (kind == BEFORE_AFTER_12 || kind == BEFORE_WAITING) ? 0 :
+               ((kind == BEFORE_NEXT_START) ? 2 : 1), what);
+    $display("%s: the slot start waited %0d cycles", what, loc[restart].start_wait);
+    if (zero_at_once && loc[restart].start_wait >= 400) begin
+      fail($sformatf("%s: the slot start waited %0d cycles for the upstream node, rather than adding zero at once",
+                     what, loc[restart].start_wait));
+    end
+    if (!zero_at_once && loc[restart].start_wait < 600) begin
+      fail($sformatf("%s: the slot start waited only %0d cycles, while the upstream node was held for 600", what,
+                     loc[restart].start_wait));
+    end
+    check_waits(restart, restart + 2, skew_wait_128, what);
+  endtask
+
+  // The upstream node sends up to subcarrier target of its plan and stops there.
+  task automatic upstream_to(int target);
+    int waited;
+    u_upstream.lead = target - local_position;
+    u_upstream.hold = 1'b0;
+    waited = 0;
+    while (u_upstream.seq < target && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    core_cycles(2 * u_upstream.delay + 32);
+    u_upstream.hold = 1'b1;
+  endtask
+
+  // the source offers the slot start, which then waits at the input register for its decision
+  task automatic offer_slot_start(int restart);
+    u_source.hold = 1'b0;
+    while (!(u_source.g == restart && u_source.presenting)) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  // The upstream link goes down and up while the rest of a lost symbol is discarded. The receiver
+  // synchronizes again on the upstream node's next slot start, which comes before the local one. A
+  // register write meets the first fabric edge after the link is up again.
+  task automatic lost_marker_link_down();
+    int first;
+    int next;
+    int g;
+    string what;
+    what = "link down after a lost marker";
+    first = loc_count;
+    for (int i = 0; i < 14; i++) begin
+      g = plan_symbol(i == 0, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+      loc[g].expect_up = (i < 11) ? 1 : 0;
+    end
+    ups[first + 11].mark = 1'b0;
+    next = plan_symbol(1'b1, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
+    loc[next].expect_up = 1;
+    loc[g].expect_up = 1;
+    max_drift = 0;
+    upstream_ahead(60);
+    wait_source_at(first + 11, 40);
+    $display("[cycle %0d] %s: upstream neighbour reset", cycle, what);
+    u_upstream.online_request = 1'b0;
+    core_cycles(32);
+    u_upstream.online_request = 1'b1;
+    while (!up_link) begin
+      @(posedge core_clk);
+    end
+    @(posedge fabric_clk);
+    reg_write(ADDR_SYMBOL_LEN, 32'd128);
+    settle_links();
+    check_cost(first, first + 10, 0, $sformatf("%s, before it", what));
+    check_cost(next, g, 0, $sformatf("%s, the next slot", what));
+    if (ups[next].port_cycle >= u_source.symbol_start_cycle[next]) begin
+      fail("bench: the upstream slot start did not come before the local one after the link-up");
+    end
+    check_waits(first, g, skew_wait_128, what);
+  endtask
+
+  // A fabric reset spans a lost start and the whole symbol it costs, so their slip events are dropped.
+  // An access at the first fabric edge after the release gets ERROR, software then writes SYMBOL_LEN
+  // first and CTRL last, and the count goes on with that length, so the next lost marker costs one
+  // symbol and sets slip.
+  task automatic lost_marker_fabric_reset();
+    int first;
+    int g;
+    int id;
+    string what;
+    what = "fabric reset over a lost marker";
+    first = loc_count;
+    for (int i = 0; i < 12; i++) begin
+      g = plan_symbol(i == 0, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+      loc[g].expect_up = (i == 5 || i == 9) ? 0 : 1;
+    end
+    ups[first + 5].mark = 1'b0;
+    ups[first + 9].mark = 1'b0;
+    max_drift = 0;
+    upstream_ahead(60);
+    wait_source_at(first + 4, 40);
+    @(posedge fabric_clk);
+    #(real'($urandom_range(3999)) / 1000.0);
+    fabric_rst_n = 1'b0;
+    fabric_cfg = reset_config();
+    $display("[cycle %0d] %s: fabric reset asserted", cycle, what);
+    wait_source_at(first + 6, 10);
+    post_for_first_edge(ADDR_SYMBOL_LEN, 1'b1, 32'd128, EXPECT_ERROR, id);
+    fabric_rst_n = 1'b1;
+    $display("[cycle %0d] %s: fabric reset released", cycle, what);
+    while (!u_ahb.done[id]) begin
+      @(posedge fabric_clk);
+    end
+    fabric_cycles(8);
+    check_status(32'h0, 32'h21, $sformatf("%s, events during the reset", what));
+    config_write(ADDR_SYMBOL_LEN, 32'd128);
+    set_ctrl(1'b0, 1'b1, 1'b0);
+    wait_source_at(first + 10, 2);
+    check_status(32'h1, 32'h21, $sformatf("%s, lost marker of symbol %0d after the reset", what, first + 9));
+    reg_write(ADDR_STATUS, 32'h1);
+    settle_links();
+    check_cost(first, g, 2, what);
+    check_waits(first, g, skew_wait_128, what);
+  endtask
+
+  // An upstream symbol one subcarrier longer than SYMBOL_LEN 128, whose last subcarrier comes 400
+  // cycles late with the next upstream start right behind it. The count takes that subcarrier as a lost
+  // start, which sets slip. The local start has waited for it, and meets the next upstream start at the
+  // head as soon as the lost start is dropped, so it pairs.
+  task automatic long_upstream_symbol_behind();
+    int first;
+    int long_symbol;
+    int g;
+    string what;
+    what = "upstream symbol one subcarrier long, its last subcarrier late";
+    u_source.hold = 1'b1;
+    max_drift = 0;
+    first = plan_symbol(1'b1, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+    long_symbol = plan_symbol(1'b0, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 128, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
+    for (int i = first; i <= g; i++) begin
+      loc[i].expect_up = 1;
+    end
+    ups[long_symbol].length = 129;
+    ups[long_symbol].late_at = 128;
+    ups[long_symbol].late = 400;
+    reg_write(ADDR_STATUS, 32'h1);
+    u_upstream.lead = LAG_LEAD;
+    u_source.hold = 1'b0;
+    settle_links();
+    check_status(32'h1, 32'h1, what);
+    reg_write(ADDR_STATUS, 32'h1);
+    check_cost(first, g, 0, what);
+    $display("%s: the next local start waited %0d cycles", what, loc[long_symbol + 1].start_wait);
+    if (loc[long_symbol + 1].start_wait < 300) begin
+      fail($sformatf("bench: %s: the next local start waited only %0d cycles", what,
+                     loc[long_symbol + 1].start_wait));
+    end
+    check_waits(first, g, skew_wait_128, what);
+  endtask
+
+  // every case of a lost or early marker, at SYMBOL_LEN 1, 127, 128 and 3456
+  task automatic run_lost_marker();
+    int lengths[3] = '{1, 127, 128};
+    int g;
+    watchdog_cycles = cycle + 700000;
+    if (!brought_up) begin
+      bring_up();
+      write_weights(0, 0, STYLE_RANDOM);
+      config_write(ADDR_SYMBOL_LEN, 32'd128);
+      set_ctrl(1'b0, 1'b1, 1'b0);
+      wait_links(1'b1);
+      u_upstream.lead = 12;
+      g = plan_symbol(1'b1, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
+      upstream_first(g);
+    end
+    settle_links();
+    reg_write(ADDR_STATUS, 32'h21);
+
+    foreach (lengths[i]) begin
+      marker_stream(lengths[i], 1'b0, 1'b1, 0);
+      marker_stream(lengths[i], 1'b1, 1'b1, 0);
+      marker_stream(lengths[i], 1'b1, 1'b0, (lengths[i] >= 127) ? 100 : 4);
+    end
+    long_symbol_markers();
+
+    change_symbol_len(128);
+    long_upstream_symbol_behind();
+    lost_marker_core_reset();
+    for (int kind = BEFORE_AFTER_13; kind <= BEFORE_NEXT_START; kind++) begin
+      lost_marker_before_admission(kind);
+    end
+    lost_marker_link_down();
+    lost_marker_fabric_reset();
+  endtask
+
+  // A lost marker in running at SYMBOL_LEN 240 costs its own symbol alone. With the upstream node 128
+  // subcarriers behind at the lost start, the antenna input waits at most two cycles longer than at the
+  // same start with its marker, and with the upstream node ahead it hardly waits. Release 1.1 discarded
+  // the lost symbol's subcarriers one by one as older heads, each once whole, so the local start waited
+  // for the whole upstream symbol. The upstream node keeps to real time while the local input waits, so
+  // that such a wait ends.
+  task automatic lost_marker_in_running();
+    int first;
+    int reference;
+    int lag_lost;
+    int lead_lost;
+    int g;
+    string what;
+    what = "lost marker in running, SYMBOL_LEN 240";
+    u_source.hold = 1'b1;
+    max_drift = 0;
+    write_weights(0, 1, STYLE_RANDOM);
+    first = plan_symbol(1'b1, 240, STYLE_RANDOM, STYLE_RANDOM, 0);
+    reference = plan_symbol(1'b0, 240, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 240, STYLE_RANDOM, STYLE_RANDOM, 0);
+    lag_lost = plan_symbol(1'b0, 240, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 240, STYLE_RANDOM, STYLE_RANDOM, 0);
+    lead_lost = plan_symbol(1'b0, 240, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
+    for (int i = first; i <= g; i++) begin
+      loc[i].expect_up = 1;
+    end
+    ups[reference].late = LATE_128;
+    ups[lag_lost].late = LATE_128;
+    ups[lag_lost].mark = 1'b0;
+    ups[lead_lost].mark = 1'b0;
+    loc[lag_lost].expect_up = 0;
+    loc[lead_lost].expect_up = 0;
+    change_symbol_len(240);
+    u_upstream.lead = LAG_LEAD;
+    u_source.hold = 1'b0;
+
+    wait_source_at(lag_lost - 1, 200);
+    local_stall_cycles = 0;
+    max_drift = 300;
+    wait_source_at(lag_lost + 1, 0);
+    max_drift = 0;
+    wait_source_at(lead_lost - 1, 200);
+    upstream_ahead(100);
+    local_stall_cycles = 0;
+    max_drift = 300;
+    settle_links();
+    max_drift = 0;
+
+    check_lag(reference, what);
+    check_cost(first, g, 2, what);
+    check_lost_wait(lag_lost, reference, $sformatf("%s, upstream node 128 subcarriers behind", what));
+    check_waits(first, g, loc[reference].start_wait, what);
+  endtask
+
+  // upstream symbols one short, one long, one without up_sym, and an up_sym inside a subcarrier, then
+  // lost markers in running against their bound
   task automatic run_slip();
     int g;
-    watchdog_cycles = 12000;
+    watchdog_cycles = 45000;
     bring_up();
     write_weights(0, 0, STYLE_RANDOM);
     config_write(ADDR_SYMBOL_LEN, 32'd21);
@@ -1467,45 +2124,50 @@
     u_upstream.lead = 12;
     max_drift = 24;
     wait_links(1'b1);
-    for (int i = 0; i < 16; i++) begin
-      g = plan_symbol(i == 0, (i == 14) ? 1 : 21, STYLE_RANDOM, STYLE_RANDOM, 0);
+    for (int i = 0; i < 20; i++) begin
+      g = plan_symbol(i == 0, (i == 18) ? 1 : 21, STYLE_RANDOM, STYLE_RANDOM, 0);
     end
-    ups[14].length = 0;
+    ups[18].length = 0;
     ups[2].length = 20;
-    ups[4].length = 22;
-    ups[7].mark = 1'b0;
-    u_upstream.stray_g = 11;
+    ups[6].length = 22;
+    ups[10].mark = 1'b0;
+    u_upstream.stray_g = 14;
 
+    // The long symbol and the one without up_sym set slip when their lost start arrives, up to 36
+    // subcarriers before the local input reaches it, so the faults stand four symbols apart.
     clear_restart_slip();
     wait_source_at(2, 2);
     check_status(32'h0, 32'h1, "slip before any fault");
-    wait_source_at(3, 10);
+    wait_source_at(4, 2);
     check_status(32'h1, 32'h1, "slip after a short upstream symbol");
     reg_write(ADDR_STATUS, 32'h1);
     check_status(32'h0, 32'h1, "slip cleared");
-    wait_source_at(5, 10);
+    wait_source_at(7, 2);
     check_status(32'h1, 32'h1, "slip after a long upstream symbol");
     reg_write(ADDR_STATUS, 32'h1);
-    wait_source_at(6, 10);
     check_status(32'h0, 32'h1, "slip cleared");
-    wait_source_at(8, 8);
+    wait_source_at(11, 2);
     check_status(32'h1, 32'h1, "slip after an upstream symbol without up_sym");
     reg_write(ADDR_STATUS, 32'h1);
     check_status(32'h0, 32'h1, "slip cleared");
-    wait_source_at(12, 10);
+    wait_source_at(15, 2);
     check_status(32'h1, 32'h1, "slip after an up_sym inside a subcarrier");
     reg_write(ADDR_STATUS, 32'h1);
     check_status(32'h0, 32'h1, "slip cleared");
-    wait_source_at(15, 10);
+    wait_source_at(19, 2);
     check_status(32'h1, 32'h1, "slip after a lost upstream symbol");
     reg_write(ADDR_STATUS, 32'h1);
     drain();
     check_up_credits_returned();
     check_status(32'h0, 32'h1, "slip after the last fault was cleared");
+    check_cost(7, 9, 0, "symbols after a long upstream symbol");
+    check_cost(10, 10, 1, "upstream symbol without up_sym");
 
     // up_sym lost on the restart's symbol 0, and on its symbol 1
     restart_with_lost_marker(0);
     restart_with_lost_marker(1);
+
+    lost_marker_in_running();
   endtask
 
   // A core reset, and a restart whose upstream start comes first, with up_sym lost on symbol lost_at of
@@ -1817,9 +2479,8 @@
 
   // SYMBOL_LEN 0 counts as 3456, so after a core reset the receiver keeps an upstream start of symbol 0
   // that comes before the first admission, as with any length of 128 or more. The upstream node sends
-  // 12 subcarriers of symbol 0 and holds, and the credits show them kept. SYMBOL_LEN is then set to 128
-  // before the slot start is offered, because the sequencer takes PRB group 0 as absent at SYMBOL_LEN 0,
-  // against the register map, so no symbol is run at that setting.
+  // 12 subcarriers of symbol 0 and holds, and the credits show them kept. Both symbols then run at that
+  // setting, shorter than the length in force.
   task automatic restart_with_zero_symbol_len();
     int restart;
     int g;
@@ -1842,7 +2503,6 @@
     end
     u_upstream.hold = 1'b1;
     check_prestart_held(12, "restart with SYMBOL_LEN 0, upstream start first");
-    config_write(ADDR_SYMBOL_LEN, 32'd128);
     u_upstream.hold = 1'b0;
     u_source.hold = 1'b0;
     drain();
@@ -2428,6 +3088,88 @@
     check_up_credits_returned();
   endtask
 
+  // SYMBOL_LEN 0, and 4095 from a write in the middle of the slot, stand for 3456 in every unit, and
+  // the register reads back as written. Each whole symbol is checked word by word, across a slot start
+  // and on the weights of bank 1, which the first slot start selects. The antenna source plays one
+  // subcarrier more than 3456, which is dropped and sets framing, while the upstream node sends 3456.
+  // The receiver counts 3456 too. A symbol after a whole one comes without its marker, and the source
+  // waits at that start until the lost start has set slip. Release 1.1 takes SYMBOL_LEN 0 as a length
+  // of zero and lets subcarrier 3456 through at 4095.
+  task automatic run_symbol_len();
+    int first;
+    int g;
+    int lost[2];
+    string what;
+    watchdog_cycles = cycle + 200000;
+    if (!brought_up) begin
+      bring_up();
+      wait_links(1'b1);
+    end
+    settle_links();
+    for (int group = 0; group < 16; group++) begin
+      write_weights(1, group, STYLE_RANDOM);
+    end
+    config_write(ADDR_BEAM_MASK, 32'h0000_FFFF);
+    config_write(ADDR_GROUP_MASK, 32'h0000_FFFF);
+    u_source.hold = 1'b1;
+    change_symbol_len(0);
+    set_ctrl(1'b0, 1'b1, 1'b1);
+    wait_links(1'b1);
+    reg_write(ADDR_STATUS, 32'h21);
+    max_drift = 0;
+
+    first = plan_symbol(1'b1, 3457, STYLE_RANDOM, STYLE_RANDOM, 0);
+    lost[0] = plan_symbol(1'b0, 32, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 3457, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b1, 3457, STYLE_RANDOM, STYLE_RANDOM, 0);
+    lost[1] = plan_symbol(1'b0, 32, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, 32, STYLE_RANDOM, STYLE_RANDOM, 0);
+    for (int i = first; i <= g; i++) begin
+      loc[i].expect_up = 1;
+      if (loc[i].length == 3457) begin
+        ups[i].length = 3456;
+      end
+    end
+    foreach (lost[i]) begin
+      ups[lost[i]].mark = 1'b0;
+      loc[lost[i]].expect_up = 0;
+    end
+    upstream_ahead(24);
+
+    for (int i = 0; i < 2; i++) begin
+      what = $sformatf("SYMBOL_LEN %0d", (i == 0) ? 0 : 4095);
+      wait_source_at(lost[i] - 1, 3300);
+      u_source.hold = 1'b1;
+      wait_source_at(lost[i]);
+      core_cycles(2 * u_upstream.delay + 64);
+      check_status(32'h21, 32'h21, $sformatf("%s, subcarrier 3456 of symbol %0d and the lost start of symbol %0d",
+                                             what, lost[i] - 1, lost[i]));
+      reg_write(ADDR_STATUS, 32'h21);
+      u_source.hold = 1'b0;
+      if (i == 0) begin
+        wait_source_at(lost[i], 4);
+        config_write(ADDR_SYMBOL_LEN, 32'd4095);
+        reg_check(ADDR_SYMBOL_LEN, 32'd4095, 32'hFFFF_FFFF, "as written");
+        wait_source_at(lost[i] + 1, 100);
+        check_status(32'h0, 32'h20, "SYMBOL_LEN 4095, symbol after the write");
+        wait_source_at(lost[i] + 2, 8);
+        check_status(32'h20, 32'h20, $sformatf("SYMBOL_LEN 4095, subcarrier 3456 of symbol %0d", lost[i] + 1));
+        reg_write(ADDR_STATUS, 32'h20);
+      end
+    end
+    settle_links();
+    check_status(32'h0, 32'h20, "after the last symbol");
+
+    // the symbols that the source played one subcarrier long come out with 3456
+    for (int i = first; i <= g; i++) begin
+      if (loc[i].length == 3457) begin
+        loc[i].length = 3456;
+      end
+    end
+    check_cost(first, g, 2, "SYMBOL_LEN 0 and 4095, two lost markers");
+    change_symbol_len(3456);
+  endtask
+
   // one case of the reference model: files of antenna beats, upstream words, expected words and AHB operations
   // A case plays its upstream words after the restart's first subcarrier is admitted, so the upstream
   // stream waits until that subcarrier's downstream words are out. The next beat follows once the
@@ -2657,9 +3399,27 @@
     $display("vectors: %0d cases, %0d words compared", cases, u_scoreboard.words);
   endtask
 
+  // A run may list several parts (+test=registers,symbol_len), which follow one another on the
+  // running node.
   initial begin
+    string parts[$];
+    int from;
     #0;
-    case (test_name)
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        parts.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    foreach (parts[i]) begin
+      run_part(parts[i]);
+    end
+    end_run();
+  end
+
+  task automatic run_part(string name);
+    case (name)
       "workload": run_workload();
       "partial_load": run_partial_load();
       "idle": run_idle();
@@ -2672,8 +3432,9 @@
       "head_saturate": run_head_saturate();
       "registers": run_registers();
       "vectors": run_vectors();
-      default: fail($sformatf("unknown run %s", test_name));
+      "symbol_len": run_symbol_len();
+      "lost_marker": run_lost_marker();
+      default: fail($sformatf("unknown run %s", name));
     endcase
-    end_run();
-  end
+  endtask
 endmodule
