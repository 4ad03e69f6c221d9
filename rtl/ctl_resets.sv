// Reset synchronizers of both domains, and each reset carried into the other
//
// Each raw reset is asserted asynchronously through its synchronizer, whose
// output only drives the gates that stop handshake outputs at once. The logic of
// each domain takes its reset from one more register, so that its flops see the
// assertion on a clock edge. A reset carried into the other domain passes
// through a plain two-flop synchronizer, so it never reaches a running domain
// asynchronously.

module ctl_resets (
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic fabric_reset_n,
  output logic fabric_logic_reset_n,
  output logic core_reset_n,
  output logic core_logic_reset_n,
  output logic fabric_reset_in_core_n,
  output logic core_in_reset
);

  logic core_reset_in_fabric_n;

  // fabric domain
  bfn_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .rst_out_n (fabric_reset_n)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_logic_reset_n <= fabric_reset_n;
  end

  // core domain
  bfn_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    core_logic_reset_n <= core_reset_n;
  end

  // carried resets
  bfn_sync2 u_fabric_reset_to_core (
    .clk (core_clk),
    .d   (fabric_reset_n),
    .q   (fabric_reset_in_core_n)
  );

  bfn_sync2 u_core_reset_to_fabric (
    .clk (fabric_clk),
    .d   (core_reset_n),
    .q   (core_reset_in_fabric_n)
  );

  assign core_in_reset = ~core_reset_in_fabric_n;

endmodule
