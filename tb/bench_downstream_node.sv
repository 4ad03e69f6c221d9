// Downstream neighbour: receives partial sums into a buffer of set depth and returns a credit for each freed word
module bench_downstream_node (
  input  logic         clk,
  input  logic         dn_valid,
  input  logic         dn_sym,
  input  logic [3:0]   dn_sym_index,
  input  logic [127:0] dn_data,
  input  logic         dn_tx_online,
  output logic         dn_credit,
  output logic         dn_rx_online
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int HISTORY = 128;

  // settings of the running test
  int delay = 1;
  int depth = 1024;
  int consume_permille = 1000;
  bit stall = 1'b0;
  // credit pulses returned at link-up beyond the depth, as a faulty receiver would
  int extra_credits = 0;
  bit online_request = 1'b0;
  int holdoff = 256;

  // link state at this end
  bit level = 1'b0;
  int holdoff_count = 0;
  bit view_up = 1'b0;
  int occupancy = 0;
  int occupancy_peak = 0;
  int pending_credits = 0;
  longint granted = 0;
  longint received = 0;
  bit discarding = 1'b0;
  longint words_kept = 0;
  int link_ups = 0;

  logic [2:0] in_history[HISTORY];
  logic [1:0] out_history[HISTORY];

  initial begin
    dn_credit = 1'b0;
    dn_rx_online = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      in_history[i] = '0;
      out_history[i] = '0;
    end
  end

  always @(posedge clk) begin
    int slot_now;
    int slot_seen;
    logic [2:0] seen;
    bit was_up;
    bit credit;

    slot_now = int'(cycle % HISTORY);
    in_history[slot_now] = {dn_valid === 1'b1, dn_sym === 1'b1, dn_tx_online === 1'b1};
    slot_seen = int'((cycle - delay + 1 + HISTORY) % HISTORY);
    seen = in_history[slot_seen];

    if (!online_request) begin
      level = 1'b0;
      holdoff_count = 0;
    end else if (!level) begin
      holdoff_count++;
      if (holdoff_count >= holdoff) begin
        level = 1'b1;
      end
    end

    was_up = view_up;
    view_up = level && seen[0];
    if (view_up && !was_up) begin
      link_ups++;
      pending_credits = depth + extra_credits;
      granted = 0;
      received = 0;
      occupancy = 0;
      discarding = 1'b1;
    end
    if (!view_up) begin
      pending_credits = 0;
      occupancy = 0;
    end

    // words arriving; those before the first symbol start after link-up are dropped and freed
    if (view_up && seen[2]) begin
      received++;
      if (received > granted) begin
        fail($sformatf("downstream link: word %0d arrived with only %0d credits granted", received, granted));
      end
      if (discarding && !seen[1]) begin
        pending_credits++;
      end else begin
        discarding = 1'b0;
        occupancy++;
        words_kept++;
        if (occupancy > occupancy_peak) begin
          occupancy_peak = occupancy;
        end
        if (occupancy > depth) begin
          fail($sformatf("downstream link: buffer overflow, %0d words in a depth of %0d", occupancy, depth));
        end
      end
    end

    if (view_up && occupancy > 0 && !stall && $urandom_range(999) < consume_permille) begin
      occupancy--;
      pending_credits++;
    end

    credit = 1'b0;
    if (view_up && pending_credits > 0) begin
      credit = 1'b1;
      pending_credits--;
      granted++;
    end

    out_history[slot_now] = {credit, level};
    dn_credit <= out_history[slot_seen][1];
    dn_rx_online <= out_history[slot_seen][0];
  end
endmodule
