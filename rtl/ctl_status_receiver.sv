// Fabric half of the status crossing
//
// Every status signal has its own synchronizer. A change of a synchronized
// event toggle is one event for the sticky bits of STATUS.

module ctl_status_receiver (
  input  logic fabric_clk,
  input  logic slip_toggle,
  input  logic framing_toggle,
  input  logic core_up_link_up,
  input  logic core_dn_link_up,
  input  logic core_bank_in_use,
  output logic slip_event,
  output logic framing_event,
  output logic up_link_up,
  output logic dn_link_up,
  output logic bank_in_use
);

  logic slip_sync;
  logic framing_sync;
  logic slip_seen;
  logic framing_seen;

  // synchronizers
  bfn_sync2 u_slip_sync (
    .clk (fabric_clk),
    .d   (slip_toggle),
    .q   (slip_sync)
  );

  bfn_sync2 u_framing_sync (
    .clk (fabric_clk),
    .d   (framing_toggle),
    .q   (framing_sync)
  );

  bfn_sync2 u_up_link_sync (
    .clk (fabric_clk),
    .d   (core_up_link_up),
    .q   (up_link_up)
  );

  bfn_sync2 u_dn_link_sync (
    .clk (fabric_clk),
    .d   (core_dn_link_up),
    .q   (dn_link_up)
  );

  bfn_sync2 u_bank_sync (
    .clk (fabric_clk),
    .d   (core_bank_in_use),
    .q   (bank_in_use)
  );

  // toggle edges
  always_ff @(posedge fabric_clk) begin
    slip_seen <= slip_sync;
    framing_seen <= framing_sync;
  end

  assign slip_event = slip_sync ^ slip_seen;
  assign framing_event = framing_sync ^ framing_seen;

endmodule
