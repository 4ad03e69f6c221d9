// Core half of the weight row crossing
//
// A flip of the synchronized request captures the fabric's held row once the
// previous row has been written, and the seen copy returns as the acknowledge,
// which frees the fabric's held row. wrow_valid stays high with the row until
// the datapath answers wrow_done. The core reset drops the row, and the seen
// copy follows the synchronized request while in reset.

module ctl_row_receiver (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         logic_reset_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [9:0]   held_row,
  input  logic [255:0] held_data,
  output logic         acknowledge,
  output logic         wrow_valid,
  output logic [9:0]   wrow_row,
  output logic [255:0] wrow_data,
  input  logic         wrow_done
);

  logic       request_sync;
  logic       capture;
  logic       row_valid;
  logic [8:0] row_clk;

  bfn_sync2 u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = (request_sync ^ acknowledge) & ~row_valid & logic_reset_n;

  // seen copy, returned as the acknowledge toggle
  always_ff @(posedge core_clk) begin
    if (!logic_reset_n || capture) begin
      acknowledge <= request_sync;
    end
  end

  // row handshake with the datapath
  always_ff @(posedge core_clk) begin
    if (!logic_reset_n) begin
      row_valid <= 1'b0;
    end else if (capture) begin
      row_valid <= 1'b1;
    end else if (wrow_done) begin
      row_valid <= 1'b0;
    end
  end

  assign wrow_valid = row_valid & core_reset_n;

  // captured row, never reset
  for (genvar index = 0; index < 8; index++) begin : g_row
    logic [31:0] row_word;

    bfn_clock_gate u_row_gate (
      .clk       (core_clk),
      .rst_n     (1'b1),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (row_clk[index])
    );

    always_ff @(posedge row_clk[index]) begin
      row_word <= held_data[32*index+:32];
    end

    assign wrow_data[32*index+:32] = row_word;
  end

  bfn_clock_gate u_row_number_gate (
    .clk       (core_clk),
    .rst_n     (1'b1),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (row_clk[8])
  );

  always_ff @(posedge row_clk[8]) begin
    wrow_row <= held_row;
  end

endmodule
