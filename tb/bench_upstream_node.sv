// Upstream neighbour: sends the planned partial sums over a credit link with a set delay each way
module bench_upstream_node (
  input  logic         clk,
  output logic         up_valid,
  output logic         up_sym,
  output logic [3:0]   up_sym_index,
  output logic [127:0] up_data,
  output logic         up_tx_online,
  input  logic         up_credit,
  input  logic         up_rx_online,
  output int           meta_g,
  output int           meta_k,
  output int           meta_p
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int HISTORY = 128;

  // settings of the running test
  int delay = 1;
  int lead = 64;
  int gap_permille = 0;
  bit hold = 1'b0;
  bit online_request = 1'b0;
  int holdoff = 256;
  bit junk = 1'b0;
  bit drop_while_down = 1'b1;
  int dropped = 0;
  // come back at the start of the slot that the local stream is already in, late
  bit resume_late = 1'b0;

  // up_sym on a word that does not start a subcarrier
  int stray_g = -1;
  int stray_k = 1;
  int stray_p = 3;

  // file vectors
  int raw_next = 0;

  // link state at this end
  bit level = 1'b0;
  int holdoff_count = 0;
  bit view_up = 1'b0;
  int credits = 0;
  int credits_peak = 0;
  bit returning = 1'b0;

  // stream position
  int g = 0;
  int k = 0;
  int p = 0;
  int seq = 0;
  longint words_sent = 0;

  // wire delay in both directions
  typedef struct packed {
    logic valid;
    logic sym;
    logic [3:0] index;
    logic [127:0] data;
    logic online;
  } word_t;
  logic [1:0] in_history[HISTORY];
  word_t out_history[HISTORY];
  int meta_history_g[HISTORY];
  int meta_history_k[HISTORY];
  int meta_history_p[HISTORY];

  initial begin
    up_valid = 1'b0;
    up_sym = 1'b0;
    up_sym_index = '0;
    up_data = '0;
    up_tx_online = 1'b0;
    meta_g = -1;
    meta_k = 0;
    meta_p = 0;
    for (int i = 0; i < HISTORY; i++) begin
      in_history[i] = '0;
      out_history[i] = '0;
      meta_history_g[i] = -1;
      meta_history_k[i] = 0;
      meta_history_p[i] = 0;
    end
  end

  function automatic bit finished();
    return g >= ups_count;
  endfunction

  // a node that restarts resumes at the next slot start that the local stream has not reached
  function automatic void resume_at_slot_start();
    int s;
    int late_g;
    int late_s;
    s = 0;
    if (resume_late) begin
      late_g = -1;
      late_s = 0;
      for (int i = 0; i < ups_count && s < local_position; i++) begin
        if (loc[i].slot && i >= g) begin
          late_g = i;
          late_s = s;
        end
        s += ups[i].length;
      end
      if (late_g >= 0) begin
        $display("[cycle %0d] upstream node resumes late, at the slot start of symbol %0d", cycle, late_g);
        g = late_g;
        k = 0;
        p = 0;
        seq = late_s;
        return;
      end
      s = 0;
    end
    for (int i = 0; i < ups_count; i++) begin
      if (loc[i].slot && s >= upstream_allowance(0) && (i > g || (i == g && k == 0 && p == 0))) begin
        if (i != g) begin
          $display("[cycle %0d] upstream node resumes at the slot start of symbol %0d", cycle, i);
        end
        g = i;
        k = 0;
        p = 0;
        seq = s;
        return;
      end
      s += ups[i].length;
    end
    g = ups_count;
    k = 0;
    p = 0;
    seq = s;
  endfunction

  // a symbol of length 0 is one that the upstream node lost
  function automatic void skip_lost();
    while (g < ups_count && ups[g].length == 0 && k == 0 && p == 0) begin
      g++;
    end
  endfunction

  function automatic void advance();
    p++;
    if (p == num_pairs) begin
      p = 0;
      k++;
      seq++;
      if (k == ups[g].length) begin
        k = 0;
        g++;
      end
    end
    skip_lost();
  endfunction

  function automatic int symbol_start_seq(int symbol);
    int s;
    s = 0;
    for (int i = 0; i < symbol; i++) begin
      s += ups[i].length;
    end
    return s;
  endfunction

  always @(posedge clk) begin
    int slot_now;
    int slot_seen;
    logic [1:0] seen;
    word_t w;
    int wg;
    int wk;
    int wp;
    logic [127:0] junk_data;

    slot_now = int'(cycle % HISTORY);
    in_history[slot_now] = {up_credit === 1'b1, up_rx_online === 1'b1};
    slot_seen = int'((cycle - delay + 1 + HISTORY) % HISTORY);
    seen = in_history[slot_seen];

    // own online level, low for the holdoff after the neighbour's reset
    if (!online_request) begin
      level = 1'b0;
      holdoff_count = 0;
      returning = 1'b1;
    end else if (!level) begin
      holdoff_count++;
      if (holdoff_count >= holdoff) begin
        level = 1'b1;
        if (returning) begin
          resume_at_slot_start();
        end
        returning = 1'b0;
      end
    end

    // credits count only while the link is up at this end
    view_up = level && seen[0];
    if (!view_up) begin
      credits = 0;
    end else if (seen[1]) begin
      credits++;
      if (credits > credits_peak) begin
        credits_peak = credits;
      end
      if (credits > up_depth_max) begin
        fail($sformatf("upstream link: %0d credits held, above the depth of %0d", credits, up_depth_max));
      end
    end

    // next word
    skip_lost();
    w = '0;
    w.online = level;
    wg = -1;
    wk = 0;
    wp = 0;
    if (raw_mode) begin
      if (view_up && credits > 0 && !hold && raw_next < vector_up_data.size() &&
          !(gap_permille > 0 && $urandom_range(999) < gap_permille)) begin
        w.valid = 1'b1;
        w.sym = vector_up_flags[raw_next][4];
        w.index = vector_up_flags[raw_next][3:0];
        w.data = vector_up_data[raw_next];
        wg = -2;
        credits--;
        words_sent++;
        raw_next++;
      end
    end else if (view_up && credits > 0 && !hold && g < ups_count && seq < upstream_allowance(lead) &&
        !(gap_permille > 0 && $urandom_range(999) < gap_permille)) begin
      w.valid = 1'b1;
      w.sym = (ups[g].mark && k == 0 && p == 0) || (g == stray_g && k == stray_k && p == stray_p);
      w.index = 4'(ups[g].index);
      w.data = upstream_word(g, k, p);
      wg = g;
      wk = k;
      wp = p;
      credits--;
      words_sent++;
      advance();
    end else if (level && !view_up && drop_while_down && g < ups_count && seq < upstream_allowance(lead)) begin
      // a running node drops what it produces while its link is down
      dropped++;
      advance();
    end
    if (!w.valid) begin
      junk_data = {$urandom, $urandom, $urandom, $urandom};
      w.data = junk ? junk_data : out_history[(slot_now + HISTORY - 1) % HISTORY].data;
      w.index = junk ? junk_data[3:0] : 4'h0;
    end

    out_history[slot_now] = w;
    meta_history_g[slot_now] = wg;
    meta_history_k[slot_now] = wk;
    meta_history_p[slot_now] = wp;

    // what the DUT sees at the next edge left this end delay cycles earlier
    w = out_history[slot_seen];
    up_valid <= w.valid;
    up_sym <= w.sym;
    up_sym_index <= w.index;
    up_data <= w.data;
    up_tx_online <= w.online;
    meta_g <= meta_history_g[slot_seen];
    meta_k <= meta_history_k[slot_seen];
    meta_p <= meta_history_p[slot_seen];
  end
endmodule
