// Fabric half of the weight row crossing
//
// Words 0 to 6 of a row wait in the staging line. The write of word 7 copies
// the staging line, the word itself and the row number into the held row, and
// the request toggle flips in the next cycle, so the next row can be staged
// while this one crosses. The toggle is cleared only by the core reset, and the
// held row is never reset.

module ctl_row_sender (
  input  logic         fabric_clk,
  input  logic         fabric_reset_n,
  input  logic         scan_en,
  input  logic         core_in_reset,
  input  logic         weight_write,
  input  logic [2:0]   weight_offset,
  input  logic [9:0]   weight_row,
  input  logic [31:0]  write_data,
  output logic         row_busy,
  output logic         request,
  output logic [9:0]   held_row,
  output logic [255:0] held_data,
  input  logic         acknowledge
);

  localparam logic [2:0] LAST_OFFSET = 3'd7;

  logic        acknowledge_sync;
  logic        send;
  logic        commit;
  logic [6:0]  stage_clk;
  logic [8:0]  held_clk;
  logic [31:0] row_word [8];

  bfn_sync2 u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign row_busy = (request ^ acknowledge_sync) | commit;
  assign send = weight_write & (weight_offset == LAST_OFFSET);

  // staging line, one gate per word
  for (genvar index = 0; index < 7; index++) begin : g_stage
    logic [31:0] stage_word;

    bfn_clock_gate u_stage_gate (
      .clk       (fabric_clk),
      .rst_n     (1'b1),
      .enable    (weight_write & (weight_offset == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[index])
    );

    always_ff @(posedge stage_clk[index]) begin
      stage_word <= write_data;
    end

    assign row_word[index] = stage_word;
  end

  assign row_word[LAST_OFFSET] = write_data;

  // held row, never reset
  for (genvar index = 0; index < 8; index++) begin : g_held
    logic [31:0] held_word;

    bfn_clock_gate u_held_gate (
      .clk       (fabric_clk),
      .rst_n     (1'b1),
      .enable    (send),
      .scan_en   (scan_en),
      .gated_clk (held_clk[index])
    );

    always_ff @(posedge held_clk[index]) begin
      held_word <= row_word[index];
    end

    assign held_data[32*index+:32] = held_word;
  end

  bfn_clock_gate u_held_row_gate (
    .clk       (fabric_clk),
    .rst_n     (1'b1),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (held_clk[8])
  );

  always_ff @(posedge held_clk[8]) begin
    held_row <= weight_row;
  end

  // A fabric reset close to the completing edge can leave the held row half
  // written, but it reaches this flop through the synchronizer well before it
  // reaches the completion through hreadyout and the bus. The row is therefore
  // sent only if the synchronizer output was still high at the copy. The flop
  // settles within the cycle, before the toggle uses it.
  always_ff @(posedge fabric_clk) begin
    commit <= send & fabric_reset_n;
  end

  // request toggle
  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      request <= 1'b0;
    end else begin
      request <= request ^ commit;
    end
  end

endmodule
