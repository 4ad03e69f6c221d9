// Core half of the configuration crossing
//
// Each flip of the synchronized request captures the fabric's held snapshot
// into the configuration registers in one cycle. The core reset returns them to
// the register map's reset values and clears cfg_valid, which rises again with
// the first snapshot after the reset. The seen copy follows the synchronized
// request while in reset, so no event is replayed when the reset ends.

module ctl_config_receiver #(
  parameter int WIDTH = 47,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             logic_reset_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [WIDTH-1:0] held_word,
  output logic             acknowledge,
  output logic [WIDTH-1:0] config_word,
  output logic             config_valid
);

  logic request_sync;
  logic capture;
  logic config_clk;
  logic valid;

  bfn_sync2 u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = (request_sync ^ acknowledge) & logic_reset_n;

  // seen copy, returned as the acknowledge toggle
  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync;
  end

  // configuration registers
  bfn_clock_gate u_config_gate (
    .clk       (core_clk),
    .rst_n     (logic_reset_n),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!logic_reset_n) begin
      config_word <= RESET_WORD;
      valid <= 1'b0;
    end else begin
      config_word <= held_word;
      valid <= 1'b1;
    end
  end

  assign config_valid = valid & core_reset_n;

endmodule
