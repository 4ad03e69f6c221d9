// Scoreboard: every downstream word against the bench's own arithmetic, in order, with its latency
module bench_scoreboard (
  input logic         clk,
  input logic         dn_valid,
  input logic         dn_sym,
  input logic [3:0]   dn_sym_index,
  input logic [127:0] dn_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // candidates: configuration (main or alternative) times upstream (paired or zero)
  localparam int CANDIDATES = 4;

  bit resync = 1'b0;
  int max_latency = 0;
  int latency_limit = LATENCY_LIMIT;
  longint words = 0;
  longint subcarriers = 0;
  longint done_cycle[$];
  realtime done_time[$];
  longint last_word_cycle = 0;
  int done_symbol[$];
  int resyncs = 0;
  int skipped = 0;

  bit active = 1'b0;
  entry_t current;
  int pair = 0;
  logic [CANDIDATES-1:0] alive;
  logic [127:0] candidate_word[CANDIDATES][MAX_PAIRS];

  function automatic void open_entry(entry_t e);
    local_symbol_t s;
    bit cfg_main;
    bit cfg_alt;
    bit up_pair;
    bit up_zero;
    bit paired;
    bit synced_first;
    bit synced_late;
    bit waits;
    config_t cfg;
    current = e;
    active = 1'b1;
    pair = 0;
    s = loc[e.g];

    cfg_main = 1'b1;
    cfg_alt = 1'b0;
    if (s.amb >= 0) begin
      cfg_main = amb_resolution[s.amb] != 1;
      cfg_alt = amb_resolution[s.amb] != 0;
    end
    // Before the receiver finds its symbol start a local subcarrier gets zero without waiting, and the
    // rest of its symbol follows. A sync while the first subcarrier sits in the input may go either way.
    synced_first = s.epoch >= 0 && epoch_sync_cycle[s.epoch % 256] >= 0 &&
                   epoch_sync_cycle[s.epoch % 256] + 3 <= s.start_cycle;
    synced_late = s.epoch >= 0 && epoch_sync_cycle[s.epoch % 256] >= 0 &&
                  epoch_sync_cycle[s.epoch % 256] <= s.first_done_cycle;
    waits = synced_first;
    paired = !s.up_zero && ups[e.g].start_epoch == s.epoch && s.epoch >= 0 && e.k < ups[e.g].length &&
             (waits || synced_late);
    if (s.up_either || (paired && !waits)) begin
      up_pair = 1'b1;
      up_zero = 1'b1;
    end else begin
      up_pair = paired;
      up_zero = !paired;
    end
    if (s.expect_up >= 0) begin
      up_pair = s.expect_up == 1;
      up_zero = s.expect_up == 0;
    end

    alive = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (!((c[1] ? cfg_alt : cfg_main) && (c[0] ? up_zero : up_pair))) begin
        continue;
      end
      cfg = c[1] ? s.cfg_alt : s.cfg;
      alive[c] = 1'b1;
      for (int p = 0; p < num_pairs; p++) begin
        candidate_word[c][p] = expected_word(e.g, e.k, p, cfg, s.bank, !c[0]);
      end
    end
  endfunction

  function automatic string describe(entry_t e);
    return $sformatf("symbol %0d (index %0d) subcarrier %0d pair %0d", e.g, loc[e.g].index, e.k, pair);
  endfunction

  // on a mismatch, tell which nearby subcarrier and pair the word belongs to
  function automatic void diagnose(logic [127:0] data);
    entry_t e;
    local_symbol_t s;
    int found;
    found = 0;
    for (int i = -1; i < 12 && i < expected.size(); i++) begin
      e = (i < 0) ? current : expected[i];
      s = loc[e.g];
      for (int p = 0; p < num_pairs; p++) begin
        for (int c = 0; c < 4; c++) begin
          if (expected_word(e.g, e.k, p, c[1] ? s.cfg_alt : s.cfg, s.bank, !c[0]) === data) begin
            string upstream;
            string configuration;
            upstream = c[0] ? "zero" : "paired";
            configuration = c[1] ? ", written configuration" : "";
            $display("      the word is pair %0d of symbol %0d subcarrier %0d (%0s upstream%0s)", p, e.g, e.k,
                     upstream, configuration);
            found++;
          end
        end
      end
    end
    if (found == 0) begin
      $display("      the word matches no pair of the next %0d subcarriers", expected.size() + 1);
    end
  endfunction

  function automatic void check_word(logic sym, logic [3:0] index, logic [127:0] data);
    logic [CANDIDATES-1:0] matching;
    bit want_sym;
    int first;
    int latency;

    // after a downstream link restart the receiver drops words up to the next symbol start
    if (resync) begin
      if (sym !== 1'b1) begin
        return;
      end
      resync = 1'b0;
      resyncs++;
      active = 1'b0;
      while (expected.size() > 0) begin
        if (expected[0].k == 0 && loc[expected[0].g].index == int'(index)) begin
          break;
        end
        void'(expected.pop_front());
        skipped++;
      end
    end

    if (!active) begin
      if (expected.size() == 0) begin
        fail($sformatf("downstream word with no subcarrier outstanding (data %h)", data));
        return;
      end
      open_entry(expected.pop_front());
    end

    // the words of a subcarrier leave in consecutive cycles
    if (pair > 0 && cycle != last_word_cycle + 1) begin
      fail($sformatf("%s left %0d cycles after the previous word of its subcarrier", describe(current),
                     cycle - last_word_cycle));
    end
    last_word_cycle = cycle;

    want_sym = current.k == 0 && pair == 0;
    if (sym !== want_sym) begin
      fail($sformatf("dn_sym=%b on %s, expected %b", sym, describe(current), want_sym));
    end
    if (want_sym && index !== 4'(loc[current.g].index)) begin
      fail($sformatf("dn_sym_index=%0d on %s, expected %0d", index, describe(current), loc[current.g].index));
    end

    matching = '0;
    first = -1;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (alive[c]) begin
        if (first < 0) begin
          first = c;
        end
        matching[c] = candidate_word[c][pair] === data;
      end
    end
    if (matching == '0) begin
      if (!loc[current.g].unchecked && first >= 0) begin
        fail($sformatf("dn_data on %s\n      got      %h\n      expected %h", describe(current), data,
                       candidate_word[first][pair]));
        if (errors <= 10) begin
          diagnose(data);
        end
      end
    end else begin
      alive = matching;
    end

    words++;
    pair++;
    if (pair == num_pairs) begin
      active = 1'b0;
      subcarriers++;
      done_cycle.push_back(cycle);
      done_time.push_back($realtime);
      done_symbol.push_back(current.g);
      latency = int'(cycle - current.last_beat_cycle);
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > latency_limit) begin
        fail($sformatf("latency %0d cycles on symbol %0d subcarrier %0d, limit %0d", latency, current.g,
                       current.k, latency_limit));
      end
      if (loc[current.g].amb >= 0 && amb_resolution[loc[current.g].amb] < 0) begin
        if (alive[1:0] != 0) begin
          amb_resolution[loc[current.g].amb] = 0;
        end else begin
          amb_resolution[loc[current.g].amb] = 1;
        end
        $display("[cycle %0d] configuration caught by the fabric reset resolved as the %s one", cycle,
                 alive[1:0] != 0 ? "earlier" : "written");
      end
    end
  endfunction

  // file vectors: every word against the model's expected words, in order
  int raw_next = 0;
  longint raw_last_cycle = 0;

  function automatic void check_raw(logic sym, logic [3:0] index, logic [127:0] data);
    if (raw_next >= vector_dn_data.size()) begin
      fail($sformatf("vectors: downstream word %0d beyond the %0d expected (data %h)", raw_next,
                     vector_dn_data.size(), data));
      return;
    end
    if (sym !== vector_dn_flags[raw_next][4]) begin
      fail($sformatf("vectors: word %0d dn_sym=%b, expected %b", raw_next, sym, vector_dn_flags[raw_next][4]));
    end
    if (vector_dn_flags[raw_next][4] && index !== vector_dn_flags[raw_next][3:0]) begin
      fail($sformatf("vectors: word %0d dn_sym_index=%0d, expected %0d", raw_next, index,
                     vector_dn_flags[raw_next][3:0]));
    end
    if (data !== vector_dn_data[raw_next]) begin
      fail($sformatf("vectors: word %0d\n      got      %h\n      expected %h", raw_next, data,
                     vector_dn_data[raw_next]));
    end
    raw_next++;
    words++;
  endfunction

  always @(posedge clk) begin
    if (dn_valid === 1'b1 && raw_mode) begin
      if (trace) begin
        $display("[cycle %0d] dn sym %b index %0d data %h", cycle, dn_sym, dn_sym_index, dn_data);
      end
      check_raw(dn_sym, dn_sym_index, dn_data);
    end else if (dn_valid === 1'b1) begin
      if (trace) begin
        $display("[cycle %0d] dn sym %b index %0d data %h", cycle, dn_sym, dn_sym_index, dn_data);
      end
      if ($isunknown({dn_sym, dn_data})) begin
        fail("downstream word with unknown bits");
      end
      check_word(dn_sym, dn_sym_index, dn_data);
    end
  end

  function automatic bit drained();
    return expected.size() == 0 && !active;
  endfunction
endmodule
