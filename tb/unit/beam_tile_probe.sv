// Operand-hold and idle stage-1 probe, bound into the beam tile by make unit

`timescale 1ns/1ps

module beam_tile_probe (
  input logic               core_clk,
  input logic               rst_n,
  input logic               bc_valid,
  input logic               bc_enable_next,
  input logic        [63:0] sample,
  input logic        [63:0] weight,
  input logic               stage1_first,
  input logic               stage1_last,
  input logic signed [23:0] high_product [2][4],
  input logic signed [23:0] low_product [2][4]
);

  int          held_beats = 0;
  int          errors = 0;
  logic        beat_enabled = 1'b0;
  logic        hold_due = 1'b0;
  logic [63:0] last_sample;
  logic [63:0] last_weight;

  int                 idle_edges = 0;
  int                 stage1_errors = 0;
  logic               beat_announced = 1'b0;
  logic               beat_in_input = 1'b0;
  logic               stage1_hold_due = 1'b0;
  logic               last_first;
  logic               last_last;
  logic signed [23:0] last_high [2][4];
  logic signed [23:0] last_low [2][4];

  function automatic bit stage1_changed();
    bit changed;
    changed = stage1_first !== last_first || stage1_last !== last_last;
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int product = 0; product < 4; product++) begin
        changed |= high_product[antenna][product] !== last_high[antenna][product];
        changed |= low_product[antenna][product] !== last_low[antenna][product];
      end
    end
    return changed;
  endfunction

  // Sampled at the falling edge, as the bench does. The enable of a beat
  // arrives one cycle ahead on bc_enable_next, and the edge that ends a
  // disabled beat must leave both operand registers as they were.
  always @(negedge core_clk) begin
    if (hold_due) begin
      if (sample !== last_sample || weight !== last_weight) begin
        $display("%m: multiplier operands changed on a disabled beat at %0t", $realtime);
        errors++;
      end
      held_beats++;
    end
    hold_due = rst_n && !beat_enabled;
    beat_enabled = bc_enable_next;
    last_sample = sample;
    last_weight = weight;
  end

  // Stage 1 loads only at an edge that finds a valid, enabled beat in the
  // input register. We follow the beat from the ports: bc_enable_next
  // announces it a cycle ahead, it enters the input register with bc_valid,
  // and stage 1 takes it at the edge after that. Any other edge out of reset
  // must leave stage 1 as it was.
  always @(negedge core_clk) begin
    if (stage1_hold_due) begin
      if (stage1_changed()) begin
        $display("%m: stage 1 registers changed with no valid beat in the input register at %0t", $realtime);
        stage1_errors++;
      end
      idle_edges++;
    end
    stage1_hold_due = rst_n && !beat_in_input;
    beat_in_input = rst_n && bc_valid && beat_announced;
    beat_announced = rst_n && bc_enable_next;
    last_first = stage1_first;
    last_last = stage1_last;
    last_high = high_product;
    last_low = low_product;
  end

  // The bench has printed its verdict by now, so this line comes last. The
  // unit script reads it to know that the probe was bound and ran.
  final begin
    $display("probe: %m, disabled beats checked for hold %0d, operand changes %0d, idle edges checked for stage 1 %0d, stage 1 changes %0d",
             held_beats, errors, idle_edges, stage1_errors);
    if (errors > 0 || held_beats == 0 || stage1_errors > 0 || idle_edges == 0) begin
      $display("BENCH FAIL");
    end
  end

endmodule

// high_product and low_product are the outputs of the product registers
bind beam_tile beam_tile_probe operand_probe (
  .core_clk       (core_clk),
  .rst_n          (rst_n),
  .bc_valid       (bc_valid),
  .bc_enable_next (bc_enable_next),
  .sample         (sample),
  .weight         (weight),
  .stage1_first   (stage1_first),
  .stage1_last    (stage1_last),
  .high_product   (high_product),
  .low_product    (low_product)
);
