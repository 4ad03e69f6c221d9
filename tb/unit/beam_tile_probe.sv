// Operand-hold probe, bound into the beam tile by make unit

`timescale 1ns/1ps

module beam_tile_probe (
  input logic        core_clk,
  input logic        rst_n,
  input logic        bc_enable_next,
  input logic [63:0] sample,
  input logic [63:0] weight
);

  int          held_beats = 0;
  int          errors = 0;
  logic        beat_enabled = 1'b0;
  logic        hold_due = 1'b0;
  logic [63:0] last_sample;
  logic [63:0] last_weight;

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

  // The bench has printed its verdict by now, so this line comes last. The
  // unit script reads it to know that the probe was bound and ran.
  final begin
    $display("probe: %m, disabled beats checked for hold %0d, operand changes %0d", held_beats, errors);
    if (errors > 0 || held_beats == 0) begin
      $display("BENCH FAIL");
    end
  end

endmodule

bind beam_tile beam_tile_probe operand_probe (
  .core_clk       (core_clk),
  .rst_n          (rst_n),
  .bc_enable_next (bc_enable_next),
  .sample         (sample),
  .weight         (weight)
);
