// Unit testbench of the beam tile
//
// We lay out every cycle's inputs first, with random samples, weights, beam
// enables, bubbles and weight loads, and work out the expected sums and the
// cycle of each result from the reference arithmetic. The run then drives that
// schedule and checks every cycle of res_valid and res_data, across resets in
// mid-traffic. The bench reaches only the tile's ports, so that sign-off can
// run it as a second bench of the tile. make unit also binds the operand-hold
// probe (beam_tile_probe.sv) into the tile.

`timescale 1ns/1ps

module beam_tile_tb;

  localparam int LATENCY = 5;
  localparam int RESET_CYCLES = 32;

  typedef struct {
    bit        rst_n;
    bit        valid;
    bit [2:0]  beat;
    bit [63:0] data;
    bit        swap;
    bit        enable;
    bit        wt_valid;
    bit [2:0]  wt_index;
    bit [63:0] wt_data;
  } cycle_t;

  typedef struct {
    int        cycle;
    bit [63:0] data;
    bit        any_value;
  } result_t;

  cycle_t  plan[$];
  result_t expected[$];

  // clock
  logic core_clk = 1'b0;

  always #0.4445 core_clk = ~core_clk;

  // tile
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [2:0]  bc_beat = '0;
  logic [63:0] bc_data = '0;
  logic        bc_swap = 1'b0;
  logic        bc_enable_next = 1'b0;
  logic        wt_valid = 1'b0;
  logic [2:0]  wt_index = '0;
  logic [63:0] wt_data = '0;
  logic        scan_en = 1'b0;
  logic        scan_in = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        scan_out;

  beam_tile dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bc_valid       (bc_valid),
    .bc_beat        (bc_beat),
    .bc_data        (bc_data),
    .bc_swap        (bc_swap),
    .bc_enable_next (bc_enable_next),
    .wt_valid       (wt_valid),
    .wt_index       (wt_index),
    .wt_data        (wt_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Random values, with the extremes of the 16-bit range often enough to
  // reach the widest sums
  function automatic bit [15:0] random_value();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic bit [63:0] random_pair();
    return {random_value(), random_value(), random_value(), random_value()};
  endfunction

  function automatic cycle_t idle_cycle(bit in_reset);
    cycle_t entry;
    entry = '{default: '0};
    entry.rst_n = !in_reset;
    return entry;
  endfunction

  // Traffic of several PRB groups. Weights of the first group are loaded
  // ahead, those of each later group during the group before it. The first
  // write of a group may fall on the swap cycle of the group before, and the
  // last one two cycles before its own swap. With idle_swap the first group
  // starts after an idle gap with a disabled subcarrier, whose swap must still
  // reach the enabled one after it.
  task automatic add_traffic(int groups, int preload_gap, bit idle_swap = 1'b0);
    int swap_cycle[$];
    int start;
    int window_start;
    int window_end;
    int chosen[$];
    int slot;
    int order[$];
    bit taken;

    start = plan.size();
    for (int cycle = 0; cycle < 10 + preload_gap; cycle++) begin
      plan.push_back(idle_cycle(0));
    end

    for (int group = 0; group < groups; group++) begin
      int subcarriers;
      subcarriers = $urandom_range(2, 4);
      for (int subcarrier = 0; subcarrier < subcarriers; subcarrier++) begin
        bit enabled;
        enabled = $urandom_range(0, 3) != 0;
        if (idle_swap && group == 0) begin
          enabled = subcarrier != 0;
          subcarriers = 2;
        end
        for (int beat = 0; beat < 8; beat++) begin
          cycle_t entry;
          // A bubble holds the last beat on bc_beat, bc_data and bc_swap, as
          // the broadcast does, and mostly has no enable. Bubbles right
          // after a swap are more frequent.
          if ($urandom_range(0, beat == 1 && subcarrier == 0 ? 1 : 3) == 0 && !(idle_swap && group == 0)) begin
            int gap;
            gap = $urandom_range(0, 3) == 0 ? $urandom_range(3, 6) : $urandom_range(1, 2);
            for (int bubble = 0; bubble < gap; bubble++) begin
              cycle_t empty;
              empty = plan[$];
              empty.valid = 1'b0;
              empty.wt_valid = 1'b0;
              empty.enable = $urandom_range(0, 7) == 0;
              plan.push_back(empty);
            end
          end
          entry = idle_cycle(0);
          entry.valid = 1'b1;
          entry.beat = beat[2:0];
          entry.data = random_pair();
          entry.enable = enabled;
          if (subcarrier == 0 && beat == 0) begin
            entry.swap = 1'b1;
            swap_cycle.push_back(plan.size());
          end
          plan.push_back(entry);
        end
      end
    end

    for (int cycle = 0; cycle < 12; cycle++) begin
      plan.push_back(idle_cycle(0));
    end

    // weight beats, one set for each group
    for (int group = 0; group < groups; group++) begin
      window_start = group == 0 ? start : swap_cycle[group - 1];
      window_end = swap_cycle[group] - 2;
      if (idle_swap && group == 0) begin
        window_end = start + 7;
      end
      if (idle_swap && group == 1) begin
        window_start++;
      end
      chosen.delete();
      if ($urandom_range(0, 1) == 1) begin
        chosen.push_back(window_start);
      end
      if ($urandom_range(0, 1) == 1) begin
        chosen.push_back(window_end);
      end
      while (chosen.size() < 8) begin
        slot = $urandom_range(window_start, window_end);
        taken = 1'b0;
        foreach (chosen[index]) begin
          taken |= chosen[index] == slot;
        end
        if (!taken) begin
          chosen.push_back(slot);
        end
      end
      chosen.sort();
      order.delete();
      for (int part = 0; part < 8; part++) begin
        order.push_back(part);
      end
      order.shuffle();
      for (int write = 0; write < 8; write++) begin
        plan[chosen[write]].wt_valid = 1'b1;
        plan[chosen[write]].wt_index = order[write][2:0];
        plan[chosen[write]].wt_data = random_pair();
      end
    end
  endtask

  task automatic add_idle(int cycles, bit in_reset);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      plan.push_back(idle_cycle(in_reset));
    end
  endtask

  // Reset from a random cycle of the last traffic segment on, cutting it short
  task automatic cut_by_reset(int segment_start);
    int cut;
    cut = $urandom_range(segment_start + 20, plan.size() - 20);
    while (plan.size() > cut) begin
      void'(plan.pop_back());
    end
    add_idle(RESET_CYCLES, 1);
  endtask

  // Accesses in the first cycle after a reset: a weight write of part 0, and
  // the announcement of a subcarrier that runs on whatever weights the reset
  // left, so only the timing of its result is checked. The next subcarrier
  // swaps in the set that the first write began.
  task automatic add_first_cycle_access();
    cycle_t entry;
    entry = idle_cycle(0);
    entry.wt_valid = 1'b1;
    entry.wt_index = 3'd0;
    entry.wt_data = random_pair();
    plan.push_back(entry);
    for (int beat = 0; beat < 8; beat++) begin
      entry = idle_cycle(0);
      entry.valid = 1'b1;
      entry.beat = beat[2:0];
      entry.data = 64'd0;
      entry.enable = 1'b1;
      if (beat < 7) begin
        entry.wt_valid = 1'b1;
        entry.wt_index = 3'(beat + 1);
        entry.wt_data = random_pair();
      end
      plan.push_back(entry);
    end
    add_idle(2, 0);
    for (int beat = 0; beat < 8; beat++) begin
      entry = idle_cycle(0);
      entry.valid = 1'b1;
      entry.beat = beat[2:0];
      entry.data = random_pair();
      entry.enable = 1'b1;
      entry.swap = beat == 0;
      plan.push_back(entry);
    end
    add_idle(12, 0);
  endtask

  // Sums that end exactly half-way, or one off it, on either sign. Antenna 0
  // has weight 1 in I, so each component of the sum is that antenna's sample.
  task automatic add_rounding_cases();
    int cases[$] = '{32, -32, 96, -96, 31, 33, -31, -33, 0, -64, 64, 95, -97};
    cycle_t entry;
    for (int part = 0; part < 8; part++) begin
      entry = idle_cycle(0);
      entry.wt_valid = 1'b1;
      entry.wt_index = part[2:0];
      entry.wt_data = part == 0 ? 64'h0000_0000_0000_0001 : 64'd0;
      plan.push_back(entry);
    end
    add_idle(2, 0);
    for (int index = 0; index < cases.size(); index++) begin
      for (int beat = 0; beat < 8; beat++) begin
        entry = idle_cycle(0);
        entry.valid = 1'b1;
        entry.beat = beat[2:0];
        entry.data = random_pair();
        entry.enable = 1'b1;
        entry.swap = index == 0 && beat == 0;
        if (beat == 0) begin
          entry.data[15:0] = 16'(cases[index]);
          entry.data[31:16] = 16'(cases[cases.size() - 1 - index]);
        end
        plan.push_back(entry);
      end
    end
    add_idle(8, 0);
  endtask

  // Reference arithmetic
  function automatic longint product_i(bit [31:0] sample, bit [31:0] weight);
    longint xi;
    longint xq;
    longint wi;
    longint wq;
    xi = longint'($signed(sample[15:0]));
    xq = longint'($signed(sample[31:16]));
    wi = longint'($signed(weight[15:0]));
    wq = longint'($signed(weight[31:16]));
    return xi * wi - xq * wq;
  endfunction

  function automatic longint product_q(bit [31:0] sample, bit [31:0] weight);
    longint xi;
    longint xq;
    longint wi;
    longint wq;
    xi = longint'($signed(sample[15:0]));
    xq = longint'($signed(sample[31:16]));
    wi = longint'($signed(weight[15:0]));
    wq = longint'($signed(weight[31:16]));
    return xi * wq + xq * wi;
  endfunction

  function automatic bit [31:0] rounded(longint sum);
    longint shifted;
    shifted = (sum + 64'sd32) >>> 6;
    return shifted[31:0];
  endfunction

  // Expected results, from the schedule. A weight write counts for a swap two
  // or more cycles later, and a swap is taken whether the beat is enabled or
  // not. Results due after a reset has taken effect are dropped. Only the
  // subcarrier after a reset may run on weights that were never loaded.
  int plan_errors = 0;
  int unknown_results = 0;

  task automatic derive_expected();
    bit [63:0] shadow[8];
    bit [63:0] active[8];
    bit        shadow_known[8];
    bit        active_known[8];
    longint    sum_i;
    longint    sum_q;
    bit        sum_unknown;

    foreach (shadow_known[part]) begin
      shadow_known[part] = 1'b0;
      active_known[part] = 1'b0;
    end
    sum_i = 0;
    sum_q = 0;
    sum_unknown = 1'b0;

    for (int cycle = 0; cycle < plan.size(); cycle++) begin
      cycle_t entry;
      entry = plan[cycle];

      if (!entry.rst_n) begin
        foreach (shadow_known[part]) begin
          shadow_known[part] = 1'b0;
          active_known[part] = 1'b0;
        end
        while (expected.size() > 0 && expected[$].cycle > cycle) begin
          void'(expected.pop_back());
        end
        continue;
      end

      if (entry.valid && entry.swap && cycle > 0 && plan[cycle - 1].wt_valid) begin
        $display("plan error: weight write in cycle %0d, right before a swap", cycle - 1);
        plan_errors++;
      end

      if (entry.valid && entry.swap) begin
        active = shadow;
        active_known = shadow_known;
      end

      if (entry.valid && entry.enable) begin
        bit [31:0] sample[2];
        bit [31:0] weight[2];
        if (entry.beat == 3'd0) begin
          sum_i = 0;
          sum_q = 0;
          sum_unknown = 1'b0;
        end
        sum_unknown |= !active_known[entry.beat];
        sample[0] = entry.data[31:0];
        sample[1] = entry.data[63:32];
        weight[0] = active[entry.beat][31:0];
        weight[1] = active[entry.beat][63:32];
        for (int antenna = 0; antenna < 2; antenna++) begin
          sum_i += product_i(sample[antenna], weight[antenna]);
          sum_q += product_q(sample[antenna], weight[antenna]);
        end
        if (entry.beat == 3'd7) begin
          result_t result;
          result.cycle = cycle + LATENCY;
          result.data = {rounded(sum_q), rounded(sum_i)};
          result.any_value = sum_unknown;
          unknown_results += sum_unknown;
          expected.push_back(result);
        end
      end

      if (entry.wt_valid) begin
        shadow[entry.wt_index] = entry.wt_data;
        shadow_known[entry.wt_index] = 1'b1;
      end
    end
  endtask

  // Driver: cycle n's inputs are applied just after edge n, and the enable
  // for the beat of cycle n + 1 goes with them.
  int cycle_count = 0;

  task automatic drive();
    for (int cycle = 0; cycle < plan.size(); cycle++) begin
      @(posedge core_clk);
      #0.05;
      cycle_count = cycle;
      rst_n = plan[cycle].rst_n;
      bc_valid = plan[cycle].valid;
      bc_beat = plan[cycle].beat;
      bc_data = plan[cycle].data;
      bc_swap = plan[cycle].swap;
      bc_enable_next = cycle + 1 < plan.size() ? plan[cycle + 1].enable : 1'b0;
      wt_valid = plan[cycle].wt_valid;
      wt_index = plan[cycle].wt_index;
      wt_data = plan[cycle].wt_data;
    end
    @(posedge core_clk);
  endtask

  // Checker, at the falling edge of each cycle
  int        errors = 0;
  int        results_seen = 0;
  bit        checking = 1'b0;
  logic [63:0] last_res_data;

  always @(negedge core_clk) begin
    if (checking) begin
      int cycle;
      cycle = cycle_count;

      if ($isunknown(res_valid) || $isunknown(scan_out)) begin
        $display("cycle %0d: res_valid or scan_out unknown after reset", cycle);
        errors++;
      end

      if (expected.size() > 0 && expected[0].cycle < cycle) begin
        $display("cycle %0d: result due in cycle %0d missing", cycle, expected[0].cycle);
        errors++;
        void'(expected.pop_front());
      end

      if (expected.size() > 0 && expected[0].cycle == cycle) begin
        if (res_valid !== 1'b1) begin
          $display("cycle %0d: res_valid low, a result is due", cycle);
          errors++;
        end else if (!expected[0].any_value && res_data !== expected[0].data) begin
          $display("cycle %0d: res_data %h, expected %h", cycle, res_data, expected[0].data);
          errors++;
        end
        results_seen++;
        void'(expected.pop_front());
      end else if (res_valid !== 1'b0) begin
        $display("cycle %0d: res_valid high with no result due", cycle);
        errors++;
      end

      if (cycle > 0 && plan[cycle - 1].rst_n && res_valid !== 1'b1 && res_data !== last_res_data) begin
        $display("cycle %0d: res_data changed without res_valid", cycle);
        errors++;
      end
    end
    last_res_data = res_data;
  end

  // test sequence
  initial begin
    int seed;
    int segment_start;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    add_idle(RESET_CYCLES, 1);
    add_idle(4, 0);
    add_traffic(12, 0);
    add_rounding_cases();
    add_traffic(3, 4, 1'b1);
    add_traffic(10, 5);
    segment_start = plan.size();
    add_traffic(8, 2);
    cut_by_reset(segment_start);
    add_first_cycle_access();
    add_traffic(10, 0);
    segment_start = plan.size();
    add_traffic(6, 3);
    cut_by_reset(segment_start);
    add_traffic(6, 0);
    add_idle(8, 0);

    derive_expected();
    if (plan_errors > 0 || unknown_results != 1) begin
      $display("schedule faults %0d, results on unloaded weights %0d", plan_errors, unknown_results);
      errors++;
    end

    fork
      drive();
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        @(posedge core_clk);
        checking = 1'b1;
      end
    join

    if (expected.size() > 0) begin
      $display("%0d results never arrived", expected.size());
      errors += expected.size();
    end
    $display("cycles %0d, results %0d", plan.size(), results_seen);
    if (errors == 0 && results_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
