// Core half of the status crossing
//
// Slip and framing pulses flip one toggle each, and the link and bank levels
// are registered, so that every signal that crosses leaves a flop. The toggles
// are cleared by the fabric reset as seen in the core, and a core reset leaves
// them alone, so neither reset makes the fabric see an event.

module ctl_status_sender (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic fabric_reset_in_core_n,
  input  logic st_slip,
  input  logic st_framing,
  input  logic st_up_link_up,
  input  logic st_dn_link_up,
  input  logic st_bank_in_use,
  output logic slip_toggle,
  output logic framing_toggle,
  output logic up_link_up,
  output logic dn_link_up,
  output logic bank_in_use
);

  // event toggles
  always_ff @(posedge core_clk) begin
    if (!fabric_reset_in_core_n) begin
      slip_toggle <= 1'b0;
      framing_toggle <= 1'b0;
    end else begin
      slip_toggle <= slip_toggle ^ st_slip;
      framing_toggle <= framing_toggle ^ st_framing;
    end
  end

  // levels
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      up_link_up <= 1'b0;
      dn_link_up <= 1'b0;
      bank_in_use <= 1'b0;
    end else begin
      up_link_up <= st_up_link_up;
      dn_link_up <= st_dn_link_up;
      bank_in_use <= st_bank_in_use;
    end
  end

endmodule
