diff -ru a/tb/bench_antenna_source.sv b/tb/bench_antenna_source.sv
--- a/tb/bench_antenna_source.sv
+++ b/tb/bench_antenna_source.sv
@@ -15,6 +15,8 @@
   // settings of the running test
   int gap_permille = 0;
   int gap_max = 3;
+  // idle cycles after every subcarrier, as from a source below the full rate
+  int subcarrier_idle = 0;
   bit junk = 1'b0;
   bit hold = 1'b0;
   longint settle_until = 0;
@@ -133,6 +135,10 @@
           k = 0;
           g++;
         end
+        // one more, as the count also runs down at this edge
+        if (subcarrier_idle > 0) begin
+          gap += subcarrier_idle + 1;
+        end
       end
       if (gap_permille > 0 && $urandom_range(999) < gap_permille) begin
         gap += $urandom_range(gap_max, 1);
diff -ru a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -111,7 +111,8 @@
     bit up_zero;
     bit unchecked;
     bit no_sym_marker;
-    // a run that knows the outcome: -1 as the pairing model decides, 0 zero, 1 paired
+    // a run that knows the outcome: -1 as the pairing model decides, 0 zero, 1 paired, 2 either for each
+    // subcarrier, which the run then counts itself
     int expect_up;
     longint start_cycle;
     // cycles between which the first subcarrier was admitted
@@ -138,6 +139,8 @@
     // first word at up_* whatever the link state, and the completion of a first subcarrier of another
     // index than 0 before the restart's first admission
     longint port_cycle;
+    // last word of the first subcarrier at up_*
+    longint port_end_cycle;
     longint prestart_cycle;
     int prestart_epoch;
     // a start that the receiver may or may not have kept, because it came with the first admission
@@ -145,6 +148,8 @@
     // cycles for which the upstream node holds subcarrier late_at back, as a node that lags there
     int late;
     int late_at;
+    // idle cycles between the words of the first subcarrier, as from a sender with gaps
+    int spread;
     // up_sym_index on the words without up_sym, where it is undefined; -1 for a random one
     int blind_index;
   } upstream_symbol_t;
@@ -477,11 +482,13 @@
     ups[g].start_epoch = -1;
     ups[g].start_cycle = -1;
     ups[g].port_cycle = -1;
+    ups[g].port_end_cycle = -1;
     ups[g].prestart_cycle = -1;
     ups[g].prestart_epoch = -1;
     ups[g].start_unsure = 1'b0;
     ups[g].late = 0;
     ups[g].late_at = 0;
+    ups[g].spread = 0;
     ups[g].blind_index = -1;
     plan_index = (plan_index + 1) % 16;
     loc_count = g + 1;
diff -ru a/tb/bench_scoreboard.sv b/tb/bench_scoreboard.sv
--- a/tb/bench_scoreboard.sv
+++ b/tb/bench_scoreboard.sv
@@ -131,8 +131,8 @@
       end
     end
     if (s.expect_up >= 0) begin
-      up_pair = s.expect_up == 1;
-      up_zero = s.expect_up == 0;
+      up_pair = s.expect_up != 0;
+      up_zero = s.expect_up != 1;
     end
 
     // Candidates that are not allowed are still worked out, to class the outcome, but their
diff -ru a/tb/bench_upstream_node.sv b/tb/bench_upstream_node.sv
--- a/tb/bench_upstream_node.sv
+++ b/tb/bench_upstream_node.sv
@@ -32,6 +32,8 @@
   // the first word of one symbol held back for a number of cycles, as from a node that lags there
   int late_symbol = -1;
   int late_cycles = 0;
+  // idle cycles still due before the next word of a spread first subcarrier
+  int spread_wait = 0;
 
   // up_sym on a word that does not start a subcarrier
   int stray_g = -1;
@@ -233,6 +235,11 @@
       if (view_up) begin
         ups[g].late--;
       end
+    end else if (!raw_mode && g < ups_count && k == 0 && p > 0 && spread_wait > 0) begin
+      late = 1'b1;
+      if (view_up) begin
+        spread_wait--;
+      end
     end
     w = '0;
     w.online = level;
@@ -262,6 +269,7 @@
       wg = g;
       wk = k;
       wp = p;
+      spread_wait = (k == 0) ? ups[g].spread : 0;
       credits--;
       words_sent++;
       advance();
diff -ru a/tb/rumonge_bfn_tb.sv b/tb/rumonge_bfn_tb.sv
--- a/tb/rumonge_bfn_tb.sv
+++ b/tb/rumonge_bfn_tb.sv
@@ -269,11 +269,15 @@
     end
   end
 
-  // cycle in which the first word of each planned upstream symbol reached up_*, whatever the link state
+  // cycles in which the first word of each planned upstream symbol, and the last word of its first
+  // subcarrier, reached up_*, whatever the link state
   always @(posedge core_clk) begin
     if (up_valid === 1'b1 && up_meta_g >= 0 && up_meta_k == 0 && up_meta_p == 0) begin
       ups[up_meta_g].port_cycle = cycle;
     end
+    if (up_valid === 1'b1 && up_meta_g >= 0 && up_meta_k == 0 && up_meta_p == num_pairs - 1) begin
+      ups[up_meta_g].port_end_cycle = cycle;
+    end
   end
 
   // ---------------------------------------------------------------------------------------------
@@ -3399,6 +3403,640 @@
     $display("vectors: %0d cases, %0d words compared", cases, u_scoreboard.words);
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // a new start of the node within a run
+
+  // Both resets asserted together at a random phase of the core clock, as at power-up, with both
+  // neighbours offline, so that bring_up can start the node again.
+  task automatic reset_both();
+    @(posedge core_clk);
+    #(real'($urandom_range(int'(period_ns * 1000.0) - 1, 1)) / 1000.0);
+    core_rst_n = 1'b0;
+    fabric_rst_n = 1'b0;
+    core_reset_asserted();
+    fabric_cfg = reset_config();
+    core_cfg = reset_config();
+    core_cfg_alt = reset_config();
+    u_scoreboard.active = 1'b0;
+    u_scoreboard.resync = 1'b0;
+    u_upstream.online_request = 1'b0;
+    u_downstream.online_request = 1'b0;
+    brought_up = 1'b0;
+    $display("[cycle %0d] both resets asserted", cycle);
+  endtask
+
+  // The neighbours and the antenna source back at their default settings, as an earlier part may have
+  // left them. A link delay changes only once both links have been down for longer than the delay
+  // line, so that no word or credit is seen twice.
+  task automatic reset_models(int up_delay, int dn_delay);
+    while (up_link || dut_dn_link || cycle - up_link_change < 130) begin
+      @(posedge core_clk);
+    end
+    core_cycles(130);
+    u_upstream.delay = up_delay;
+    u_upstream.lead = 0;
+    u_upstream.gap_permille = 0;
+    u_upstream.hold = 1'b0;
+    u_upstream.junk = 1'b0;
+    u_upstream.holdoff = LINK_HOLDOFF;
+    u_upstream.resume_late = 1'b0;
+    u_upstream.late_symbol = -1;
+    u_upstream.stray_g = -1;
+    u_downstream.delay = dn_delay;
+    u_downstream.depth = 1024;
+    u_downstream.consume_permille = 1000;
+    u_downstream.stall = 1'b0;
+    u_downstream.extra_credits = 0;
+    u_downstream.holdoff = LINK_HOLDOFF;
+    u_source.gap_permille = 0;
+    u_source.junk = 1'b0;
+    u_source.subcarrier_idle = 0;
+    u_source.stray_marker_symbol = -1;
+    max_drift = 0;
+  endtask
+
+  // weights of a set already written, which the SRAMs keep through both resets
+  function automatic bit weights_known(int bank, int group);
+    for (int t = 0; t < num_tiles; t++) begin
+      if (!weight_known[bank][group][t]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // ---------------------------------------------------------------------------------------------
+  // synchronization races
+
+  // After a core reset, after a link-up and after chain-head mode ends, the receiver discards words up
+  // to an upstream symbol start and synchronizes there. When that start reaches up_* with the local
+  // start of the same symbol, the local start may add zero (Interface specification, Requests that
+  // meet), but the rest of the symbol pairs. Release 1.2 gave the local start zero and then discarded
+  // the rest of the upstream symbol, so one more symbol added zero.
+  localparam int RACE_CORE_RESET = 0;
+  localparam int RACE_HEAD_END = 1;
+  localparam int RACE_LINK_UP = 2;
+  localparam int RACE_PLACES = 3;
+  localparam string RACE_PLACE_NAMES[RACE_PLACES] = '{"a core reset", "the end of chain-head mode", "a link-up"};
+
+  // upstream starts from two cycles before the local one to the local one itself, counted by place
+  localparam int RACE_EARLIEST = -2;
+  localparam int RACE_LATEST = 0;
+  int race_hits[RACE_PLACES][RACE_LATEST - RACE_EARLIEST + 1];
+  // raced local starts that added zero alone, counted by place
+  int race_drops[RACE_PLACES];
+
+  // a raced start pairs late only if its last word reaches up_* by this cycle after the admission
+  localparam int RACE_LATE_PAIR_CYCLES = 8;
+
+  // The receiver synchronized on the upstream start of symbol raced, or may have. That start reached
+  // up_* offset cycles after the local start was taken. At 0 or less it came no later than the local
+  // start's admission, so at most the local start adds zero. Later it lags, and the whole symbol may
+  // add zero (Interface specification, Cost of a restart). Every later symbol up to last pairs in full.
+  function automatic void check_race(int place, int raced, int last, string what);
+    longint offset;
+    int zero;
+    int missing;
+    bit first_only;
+    string first_outcome;
+    offset = ups[raced].port_cycle - u_source.symbol_start_cycle[raced];
+    zero = u_scoreboard.symbol_zero[raced];
+    first_only = zero == 0 || (zero == 1 && u_scoreboard.symbol_first_outcome[raced] == OUT_ZERO);
+    first_outcome = (u_scoreboard.symbol_first_outcome[raced] == OUT_PAIRED) ? "paired" : "added zero";
+    $display("%s: upstream start of symbol %0d (index %0d) at up_* %0d cycles after the local one, %0d of its %0d subcarriers added zero, its first %s",
+             what, raced, loc[raced].index, offset, zero, loc[raced].length, first_outcome);
+    for (int g = raced; g <= last; g++) begin
+      missing = loc[g].length - u_scoreboard.symbol_paired[g] - u_scoreboard.symbol_zero[g] -
+                u_scoreboard.symbol_wrong[g];
+      if (missing != 0 || u_scoreboard.symbol_wrong[g] != 0) begin
+        fail($sformatf("%s: symbol %0d, %0d subcarriers missing and %0d with a wrong upstream sum", what, g, missing,
+                       u_scoreboard.symbol_wrong[g]));
+      end
+    end
+    if (offset <= 0 && !first_only) begin
+      fail($sformatf("%s: symbol %0d (index %0d) added zero on %0d of its %0d subcarriers, its first %s, but its upstream start came with the local one, so only the first may",
+                     what, raced, loc[raced].index, zero, loc[raced].length, first_outcome));
+    end
+    if (offset > 0 && !first_only && zero != loc[raced].length) begin
+      fail($sformatf("%s: symbol %0d (index %0d) added zero on %0d of its %0d subcarriers, expected its first at most or, with the upstream start late, all",
+                     what, raced, loc[raced].index, zero, loc[raced].length));
+    end
+    for (int g = raced + 1; g <= last; g++) begin
+      if (u_scoreboard.symbol_paired[g] != loc[g].length) begin
+        fail($sformatf("%s: symbol %0d (index %0d) paired %0d of its %0d subcarriers, expected all", what, g,
+                       loc[g].index, u_scoreboard.symbol_paired[g], loc[g].length));
+      end
+    end
+    if (offset >= RACE_EARLIEST && offset <= RACE_LATEST) begin
+      race_hits[place][offset - RACE_EARLIEST]++;
+    end
+
+    // A local start that alone added zero met a raced upstream start, whatever the offset, which the
+    // order of events within a cycle can shift by one. It counts when that start was too late to pair.
+    if (zero == 1 && u_scoreboard.symbol_first_outcome[raced] == OUT_ZERO) begin
+      if (ups[raced].spread > 0) begin
+        $display("%s: last word of the upstream start at up_* %0d cycles after the local start was admitted at the latest",
+                 what, ups[raced].port_end_cycle - loc[raced].admit_max);
+      end
+      if (ups[raced].spread == 0 || ups[raced].port_end_cycle > loc[raced].admit_max + RACE_LATE_PAIR_CYCLES) begin
+        race_drops[place]++;
+      end
+    end
+  endfunction
+
+  // A core reset with both streams at a slot start. SYMBOL_LEN is under 128, so the receiver keeps
+  // nothing before the first admission, symbol 0 may add zero, and the upstream start of symbol 1 is
+  // the first it keeps. With head set, chain-head mode then runs from symbol 3 and ends at symbol 4,
+  // which may add zero, so that the receiver synchronizes again on the start of symbol 5.
+  task automatic race_after_core_reset(int length, int lead, int delay, bit head, int spread = 0);
+    int restart;
+    int g;
+    string what;
+    what = $sformatf("core reset, SYMBOL_LEN %0d, upstream lead %0d, link delay %0d%s", length, lead, delay,
+                     (spread > 0) ? ", upstream start with gaps" : "");
+    $display("[cycle %0d] sync race: %s", cycle, what);
+    u_source.hold = 1'b1;
+    u_upstream.lead = 0;
+    if (effective_symbol_len(fabric_cfg) != length) begin
+      config_write(ADDR_SYMBOL_LEN, 32'(length));
+    end
+    restart = plan_symbol(1'b1, length, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = restart;
+    while (g < restart + (head ? 6 : 2)) begin
+      g = plan_symbol(1'b0, length, STYLE_RANDOM, STYLE_RANDOM, 0);
+    end
+    for (int i = restart; i <= g; i++) begin
+      loc[i].expect_up = 2;
+    end
+    ups[restart + 1].spread = spread;
+    if (head) begin
+      ups[restart + 5].spread = spread;
+    end
+
+    core_reset(40);
+    while (cycle - up_link_change < 130) begin
+      @(posedge core_clk);
+    end
+    u_upstream.delay = delay;
+    wait_links(1'b1);
+    u_upstream.lead = lead;
+    u_source.hold = 1'b0;
+    if (head) begin
+      wait_source_at(restart + 2, 4);
+      set_ctrl(1'b1, 1'b1, 1'b0);
+      wait_source_at(restart + 3, 4);
+      set_ctrl(1'b0, 1'b1, 1'b0);
+    end
+    settle_links();
+    check_race(RACE_CORE_RESET, restart + 1, restart + 2, $sformatf("sync race after a %s", what));
+    if (head) begin
+      check_race(RACE_HEAD_END, restart + 5, g, $sformatf("sync race after chain-head mode ended, %s", what));
+    end
+  endtask
+
+  // The upstream neighbour restarts in the first symbol of a slot and comes back at the next slot
+  // start, the first upstream start after the link-up. The upstream node's lead and the link delay are
+  // those of the part before.
+  task automatic race_after_link_up(int length, string setting, int spread = 0);
+    int first;
+    int next;
+    int g;
+    string what;
+    what = $sformatf("sync race after a link-up, SYMBOL_LEN %0d, %s", length, setting);
+    first = plan_symbol(1'b1, length, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, length, STYLE_RANDOM, STYLE_RANDOM, 0);
+    next = plan_symbol(1'b1, length, STYLE_RANDOM, STYLE_RANDOM, 0);
+    g = plan_symbol(1'b0, length, STYLE_RANDOM, STYLE_RANDOM, 0);
+    for (int i = first; i <= g; i++) begin
+      loc[i].expect_up = 2;
+    end
+    ups[next].spread = spread;
+    wait_source_at(first, 5);
+    $display("[cycle %0d] %s: upstream neighbour reset", cycle, what);
+    u_upstream.online_request = 1'b0;
+    core_cycles(32);
+    u_upstream.online_request = 1'b1;
+    settle_links();
+    if (ups[next].port_cycle < up_link_change || ups[first + 1].port_cycle >= 0) begin
+      fail($sformatf("bench: %s: the upstream node did not come back at the slot start of symbol %0d", what, next));
+    end
+    check_race(RACE_LINK_UP, next, g, what);
+  endtask
+
+  // Release 1.2's failing case first: both resets as at power-up, one slot of four symbols of 40
+  // subcarriers, both streams aligned, and once more with the upstream start one cycle earlier, in case
+  // the models' order within a cycle puts it one late. Then a sweep of the upstream start across the
+  // local one at each place where the receiver synchronizes, and restarts at other lengths under 128
+  // with the streams aligned.
+  task automatic run_sync_race();
+    int first;
+    int g;
+    int lengths[3] = '{20, 80, 127};
+    int leads[6] = '{1, 1, 1, 1, 0, 0};
+    int delays[6] = '{8, 9, 10, 11, 1, 2};
+    int missing_hits;
+    watchdog_cycles = cycle + 200000;
+    for (int place = 0; place < RACE_PLACES; place++) begin
+      for (int i = 0; i <= RACE_LATEST - RACE_EARLIEST; i++) begin
+        race_hits[place][i] = 0;
+      end
+    end
+
+    for (int round = 0; round < 2; round++) begin
+      if (brought_up) begin
+        reset_both();
+      end
+      reset_models((round == 0) ? 1 : 10, 1);
+      u_source.subcarrier_idle = 2;
+      u_source.hold = 1'b1;
+      bring_up();
+      if (!weights_known(0, 0)) begin
+        write_weights(0, 0, STYLE_RANDOM);
+      end
+      config_write(ADDR_SYMBOL_LEN, 32'd40);
+      set_ctrl(1'b0, 1'b1, 1'b0);
+      wait_links(1'b1);
+      u_upstream.lead = round;
+      first = plan_symbol(1'b1, 40, STYLE_RANDOM, STYLE_RANDOM, 0);
+      for (int i = 1; i < 4; i++) begin
+        g = plan_symbol(1'b0, 40, STYLE_RANDOM, STYLE_RANDOM, 0);
+      end
+      for (int i = first; i <= g; i++) begin
+        loc[i].expect_up = 2;
+      end
+      u_source.hold = 1'b0;
+      settle_links();
+      check_race(RACE_CORE_RESET, first + 1, g,
+                 $sformatf("sync race after both resets, SYMBOL_LEN 40, upstream lead %0d, link delay %0d", round,
+                           u_upstream.delay));
+    end
+
+    // Both streams send one subcarrier in ten cycles, and the upstream node sends subcarrier j when the
+    // source offers subcarrier j - lead, so the upstream start reaches up_* delay - 1 - 10 * lead cycles
+    // after the local one, give or take the order of the two models within a cycle.
+    foreach (leads[i]) begin
+      race_after_core_reset(40, leads[i], delays[i], 1'b1);
+      race_after_link_up(40, $sformatf("upstream lead %0d, link delay %0d", leads[i], delays[i]));
+    end
+    foreach (lengths[i]) begin
+      race_after_core_reset(lengths[i], 0, 1, 1'b0);
+      race_after_core_reset(lengths[i], 1, 10, 1'b0);
+    end
+
+    // the sweep placed the upstream start at every offset of the race
+    missing_hits = 0;
+    for (int place = 0; place < RACE_PLACES; place++) begin
+      for (int offset = RACE_EARLIEST; offset <= RACE_LATEST; offset++) begin
+        if (race_hits[place][offset - RACE_EARLIEST] == 0) begin
+          missing_hits++;
+          $display("sync race: no upstream start %0d cycles after the local one after %s", offset,
+                   RACE_PLACE_NAMES[place]);
+        end
+      end
+    end
+    if (missing_hits != 0) begin
+      fail($sformatf("bench: the sweep missed %0d offsets from %0d to %0d", missing_hits, RACE_EARLIEST, RACE_LATEST));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // synchronization races with an upstream sender that has gaps
+
+  // The sweep of sync_race once more, with the upstream node sending the words of the raced start's
+  // first subcarrier one every four cycles. Its last word then reaches up_* about 28 cycles after its
+  // first, too late to be paired late with the local start, so a raced start is dropped alone and the
+  // local start adds zero. The rest of that symbol and the next ones must still pair.
+  localparam int RACE_SPREAD = 3;
+
+  task automatic run_sync_race_gaps();
+    int leads[6] = '{1, 1, 1, 1, 0, 0};
+    int delays[6] = '{8, 9, 10, 11, 1, 2};
+    int missing_drops;
+    watchdog_cycles = cycle + 200000;
+    for (int place = 0; place < RACE_PLACES; place++) begin
+      race_drops[place] = 0;
+    end
+
+    // node up with the source at one subcarrier in ten cycles
+    if (brought_up) begin
+      reset_both();
+    end
+    reset_models(1, 1);
+    u_source.subcarrier_idle = 2;
+    bring_up();
+    if (!weights_known(0, 0)) begin
+      write_weights(0, 0, STYLE_RANDOM);
+    end
+    set_ctrl(1'b0, 1'b1, 1'b0);
+    wait_links(1'b1);
+
+    foreach (leads[i]) begin
+      race_after_core_reset(40, leads[i], delays[i], 1'b1, RACE_SPREAD);
+      race_after_link_up(40, $sformatf("upstream lead %0d, link delay %0d, upstream start with gaps", leads[i],
+                                       delays[i]), RACE_SPREAD);
+    end
+
+    // each place dropped a raced start at least once
+    missing_drops = 0;
+    for (int place = 0; place < RACE_PLACES; place++) begin
+      $display("sync race with gaps: %0d raced starts dropped alone after %s", race_drops[place],
+               RACE_PLACE_NAMES[place]);
+      if (race_drops[place] == 0) begin
+        missing_drops++;
+      end
+    end
+    if (missing_drops != 0) begin
+      fail($sformatf("bench: the sweep dropped no raced start at %0d of the %0d places", missing_drops, RACE_PLACES));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // credits at the downstream link-up
+
+  localparam int CREDIT_ADMIT_LIMIT = 600;
+
+  // The downstream receiver, with a depth of one subcarrier (NUM_PAIRS words), comes online long after
+  // dn_tx_online rose and pulses its first credit in the cycle in which dn_rx_online rises. It frees
+  // nothing until the node has sent the subcarrier that its credits allow, which must leave within
+  // CREDIT_ADMIT_LIMIT cycles of the offer. Release 1.2 dropped the first pulse and never admitted one.
+  // sent is clear when nothing left, and the run stops there.
+  task automatic downstream_link_up_with_credit(string what, output bit sent);
+    int waited;
+    int pulses;
+    bit credit_with_rise;
+    string with_rise;
+    waited = 0;
+    while (dn_tx_online !== 1'b1 && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    core_cycles(100);
+    u_downstream.depth = num_pairs;
+    u_downstream.stall = 1'b1;
+    u_downstream.holdoff = 8;
+    u_downstream.online_request = 1'b1;
+
+    // the rise at the port and the depth's pulses
+    waited = 0;
+    while (dn_rx_online !== 1'b1 && waited < 200) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    credit_with_rise = dn_credit === 1'b1;
+    with_rise = credit_with_rise ? "with" : "without";
+    pulses = 0;
+    for (int i = 0; i < num_pairs + 16; i++) begin
+      pulses += (dn_rx_online === 1'b1 && dn_credit === 1'b1) ? 1 : 0;
+      @(posedge core_clk);
+    end
+    $display("[cycle %0d] %s: dn_rx_online rose %s a credit pulse, %0d pulses in all, dn_tx_online high for 100 cycles or more",
+             cycle, what, with_rise, pulses);
+    if (!credit_with_rise || pulses != num_pairs) begin
+      fail($sformatf("bench: %s: dn_rx_online did not rise with the first of %0d credit pulses", what, num_pairs));
+    end
+
+    // one subcarrier on these credits, and no more
+    void'(plan_symbol(1'b1, 12, STYLE_RANDOM, STYLE_RANDOM, 0));
+    waited = 0;
+    while (dn_epoch_words < num_pairs && waited < CREDIT_ADMIT_LIMIT) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    core_cycles(64);
+    $display("[cycle %0d] %s: %0d downstream words on the %0d credits of the link-up, %0d cycles after the offer",
+             cycle, what, dn_epoch_words, dn_epoch_credits, waited);
+    sent = dn_epoch_words == num_pairs;
+    if (!sent) begin
+      fail($sformatf("%s: %0d downstream words within %0d cycles of a subcarrier on offer, on a link-up of %0d credits, expected the %0d words of one subcarrier",
+                     what, dn_epoch_words, CREDIT_ADMIT_LIMIT, num_pairs, num_pairs));
+      return;
+    end
+    u_downstream.stall = 1'b0;
+    drain();
+  endtask
+
+  // After the node's own restart, and after a restart of the downstream neighbour over a link of 40
+  // cycles each way. The upstream link stays down, so every subcarrier adds zero.
+  task automatic run_credit_linkup();
+    bit sent;
+    watchdog_cycles = cycle + 30000;
+    if (brought_up) begin
+      reset_both();
+    end
+    reset_models(1, 1);
+    bring_up(1'b0);
+    u_downstream.online_request = 1'b0;
+    if (!weights_known(0, 0)) begin
+      write_weights(0, 0, STYLE_RANDOM);
+    end
+    config_write(ADDR_SYMBOL_LEN, 32'd12);
+    set_ctrl(1'b0, 1'b1, 1'b0);
+    downstream_link_up_with_credit("link-up after a restart of the node", sent);
+    if (!sent) begin
+      return;
+    end
+
+    $display("[cycle %0d] downstream neighbour reset", cycle);
+    u_downstream.online_request = 1'b0;
+    reset_models(1, 40);
+    downstream_link_up_with_credit("link-up after a restart of the downstream neighbour, link delay 40", sent);
+    if (!sent) begin
+      return;
+    end
+    check_status(32'h0000_0008, 32'h0000_000C, "downstream link up, upstream link down");
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // transfers at the first fabric edges after a reset of both domains
+
+  // address phases against the end of a reset of both domains
+  localparam int PHASE_BEFORE_RESET = -1;
+  localparam int PHASE_IN_RESET = 0;
+
+  // Both resets held for 34 fabric cycles. The core is released up to a fabric cycle before the fabric,
+  // or stays in reset. The address phase meets edge at_edge after fabric_rst_n rises, counted from the
+  // first edge that samples it high, or falls in the reset eight edges before its end
+  // (PHASE_IN_RESET), or came before it with transfer id (PHASE_BEFORE_RESET).
+  task automatic transfer_at_edge(int at_edge, bit core_held, logic [15:0] addr, bit write, logic [31:0] data,
+                                  int expect_resp, inout int id);
+    realtime start;
+    realtime fabric_at;
+    realtime core_at;
+    int edges;
+    int address_edge;
+    string kind;
+    string placement;
+    string core_state;
+    string response;
+    string read_data;
+    address_edge = 0;
+    if (at_edge == PHASE_IN_RESET) begin
+      fabric_cycles(25);
+      #0.01;
+      id = u_ahb.post(addr, write, data, expect_resp);
+      for (int i = 0; i < 9; i++) begin
+        @(posedge fabric_clk);
+        if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && fabric_rst_n === 1'b0) begin
+          address_edge = PHASE_IN_RESET;
+        end
+      end
+      if (address_edge != PHASE_IN_RESET) begin
+        fail($sformatf("bench: the address phase at 0x%04h did not fall in the reset", addr));
+      end
+    end else begin
+      fabric_cycles(34);
+    end
+
+    // releases, the core first
+    start = $realtime;
+    fabric_at = FABRIC_PERIOD_NS + real'($urandom_range(3800, 100)) / 1000.0;
+    core_at = fabric_at - real'($urandom_range(3950, 50)) / 1000.0;
+    if (at_edge == 1) begin
+      #0.01;
+      id = u_ahb.post(addr, write, data, expect_resp);
+    end
+    if (!core_held) begin
+      #(core_at - ($realtime - start));
+      core_rst_n = 1'b1;
+    end
+    #(fabric_at - ($realtime - start));
+    fabric_rst_n = 1'b1;
+
+    // an address phase at a later edge is posted one edge ahead
+    if (at_edge >= 1) begin
+      edges = 0;
+      while (address_edge == 0 && edges < 8) begin
+        if (at_edge >= 2 && edges == at_edge - 2) begin
+          #0.01;
+          id = u_ahb.post(addr, write, data, expect_resp);
+        end
+        @(posedge fabric_clk);
+        edges++;
+        if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
+          address_edge = edges;
+        end
+      end
+      if (address_edge != at_edge) begin
+        fail($sformatf("bench: the address phase at 0x%04h met edge %0d after the fabric release, expected %0d", addr,
+                       address_edge, at_edge));
+      end
+    end
+    while (!u_ahb.done[id]) begin
+      @(posedge fabric_clk);
+    end
+
+    kind = write ? "write" : "read";
+    case (at_edge)
+      PHASE_BEFORE_RESET: placement = "addressed before the reset";
+      PHASE_IN_RESET: placement = "addressed in the reset";
+      default: placement = $sformatf("addressed at fabric edge %0d", at_edge);
+    endcase
+    core_state = core_held ? "still in reset" : $sformatf("released %0.3f ns before the fabric", fabric_at - core_at);
+    response = u_ahb.resp_error[id] ? "ERROR" : "OKAY";
+    read_data = write ? "" : $sformatf(", read data 0x%08h", u_ahb.read_data[id]);
+    $display("[cycle %0d] %s at 0x%04h %s, the core %s: %s%s", cycle, kind, addr, placement, core_state, response,
+             read_data);
+    if (write && !u_ahb.resp_error[id]) begin
+      register_written(addr, data);
+    end
+  endtask
+
+  // At the first and second edges the transfer always gets ERROR, and at the third it may be served
+  // (Interface specification, Fabric reset alone). The first STATUS read starts from power-up when the
+  // run does. Every case ends with transfers at later edges, which are served.
+  task automatic run_reset_edges();
+    logic [31:0] param;
+    logic [31:0] value;
+    int id;
+    bit first;
+    watchdog_cycles = cycle + 20000;
+    param = {16'h0, 8'((NUM_TILES + 1) / 2), 3'b0, 5'(NUM_TILES)};
+    first = !brought_up;
+
+    // core in reset: STATUS, starting at power-up, and PARAM
+    for (int i = 0; i < 4; i++) begin
+      int at_edge;
+      at_edge = (i == 0) ? 2 : ((i == 2) ? 3 : 1);
+      if (!first || i > 0) begin
+        reset_both();
+      end
+      transfer_at_edge(at_edge, 1'b1, (i == 3) ? ADDR_PARAM : ADDR_STATUS, 1'b0, '0,
+                       (at_edge == 3) ? EXPECT_EITHER : EXPECT_ERROR, id);
+      fabric_cycles(2);
+      if (i == 3) begin
+        reg_check(ADDR_PARAM, param, 32'hFFFF_FFFF, "with the core in reset");
+      end else begin
+        if (!u_ahb.resp_error[id] && (u_ahb.read_data[id] & 32'h3F) !== 32'h2) begin
+          fail($sformatf("STATUS read at fabric edge %0d with the core in reset: OKAY with 0x%08h, expected ERROR or core_in_reset alone",
+                         at_edge, u_ahb.read_data[id]));
+        end
+        check_status(32'h2, 32'h3F, "with the core in reset after a reset of both domains");
+      end
+    end
+
+    // core released just before the fabric: PARAM reads, SYMBOL_LEN writes and a CTRL write
+    for (int at_edge = 1; at_edge <= 3; at_edge++) begin
+      reset_both();
+      transfer_at_edge(at_edge, 1'b0, ADDR_PARAM, 1'b0, '0, (at_edge == 3) ? EXPECT_EITHER : EXPECT_ERROR, id);
+      if (!u_ahb.resp_error[id] && u_ahb.read_data[id] !== param) begin
+        fail($sformatf("PARAM read at fabric edge %0d: OKAY with 0x%08h, expected ERROR or 0x%08h", at_edge,
+                       u_ahb.read_data[id], param));
+      end
+      fabric_cycles(2);
+      reg_check(ADDR_PARAM, param, 32'hFFFF_FFFF, "after a transfer at the first edges");
+    end
+    for (int at_edge = 1; at_edge <= 3; at_edge++) begin
+      string response;
+      value = 32'd100 + 32'(at_edge);
+      reset_both();
+      transfer_at_edge(at_edge, 1'b0, ADDR_SYMBOL_LEN, 1'b1, value, (at_edge == 3) ? EXPECT_EITHER : EXPECT_ERROR, id);
+      fabric_cycles(2);
+      response = u_ahb.resp_error[id] ? "ERROR" : "OKAY";
+      reg_check(ADDR_SYMBOL_LEN, u_ahb.resp_error[id] ? 32'd3456 : value, 32'hFFFF_FFFF,
+                $sformatf("after a write at fabric edge %0d that got %s", at_edge, response));
+    end
+    reset_both();
+    transfer_at_edge(2, 1'b0, ADDR_CTRL, 1'b1, 32'h0000_0006, EXPECT_ERROR, id);
+    fabric_cycles(2);
+    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "after a write at fabric edge 2");
+
+    // both domains back in reset for the next part, which starts the node as at power-up
+    reset_both();
+  endtask
+
+  // A transfer under way when both resets assert, and one addressed while they are asserted, each with
+  // the core in reset at the end of the fabric reset or released just before it. The slave finishes it
+  // with ERROR after the reset, and a write changes nothing (Interface specification, Fabric reset
+  // alone, and Requests that meet).
+  task automatic run_reset_pending();
+    int id;
+    watchdog_cycles = cycle + 20000;
+    if (core_rst_n !== 1'b0 || fabric_rst_n !== 1'b0) begin
+      reset_both();
+    end
+    transfer_at_edge(PHASE_IN_RESET, 1'b1, ADDR_PARAM, 1'b0, '0, EXPECT_ERROR, id);
+    fabric_cycles(2);
+    check_status(32'h2, 32'h3F, "with the core in reset after a read addressed in the reset");
+    reset_both();
+    transfer_at_edge(PHASE_IN_RESET, 1'b0, ADDR_SYMBOL_LEN, 1'b1, 32'd104, EXPECT_ERROR, id);
+    fabric_cycles(2);
+    reg_check(ADDR_SYMBOL_LEN, 32'd3456, 32'hFFFF_FFFF, "after a write addressed in the reset");
+
+    // the data phase of a read under way as both resets assert
+    for (int held = 1; held >= 0; held--) begin
+      id = u_ahb.post(ADDR_PARAM, 1'b0, '0, EXPECT_ERROR);
+      do begin
+        @(posedge fabric_clk);
+      end while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1));
+      reset_both();
+      transfer_at_edge(PHASE_BEFORE_RESET, held == 1, ADDR_PARAM, 1'b0, '0, EXPECT_ERROR, id);
+      fabric_cycles(2);
+      reg_check(ADDR_PARAM, {16'h0, 8'((NUM_TILES + 1) / 2), 3'b0, 5'(NUM_TILES)}, 32'hFFFF_FFFF,
+                "after a read under way as both resets asserted");
+    end
+    reset_both();
+  endtask
+
   // A run may list several parts (+test=registers,symbol_len), which follow one another on the
   // running node.
   initial begin
@@ -3434,6 +4072,11 @@
       "vectors": run_vectors();
       "symbol_len": run_symbol_len();
       "lost_marker": run_lost_marker();
+      "sync_race": run_sync_race();
+      "sync_race_gaps": run_sync_race_gaps();
+      "reset_edges": run_reset_edges();
+      "reset_pending": run_reset_pending();
+      "credit_linkup": run_credit_linkup();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
