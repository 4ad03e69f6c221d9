// Core half of the status crossing
//
// Slip and framing pulses flip one toggle each, and the link and bank levels
// are registered, so that every signal that crosses leaves a flop. The toggles
// are cleared by the fabric reset as seen in the core and kept through a core
// reset, so neither reset makes the fabric see an event.

module ctl_status_sender #(
  parameter int HOLD_CYCLES = 15
) (
  input  logic core_clk,
  input  logic logic_reset_n,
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

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic                   slip_pending;
  logic                   framing_pending;
  logic [COUNT_WIDTH-1:0] slip_hold;
  logic [COUNT_WIDTH-1:0] framing_hold;
  logic                   slip_flip;
  logic                   framing_flip;

  // Each toggle level is held for HOLD_CYCLES so that the fabric samples it,
  // and pulses meanwhile flip it once when the hold ends. Two quick flips would
  // otherwise cancel before the fabric saw either.
  assign slip_flip = (slip_pending | st_slip) & (slip_hold == '0);
  assign framing_flip = (framing_pending | st_framing) & (framing_hold == '0);

  // slip toggle
  always_ff @(posedge core_clk) begin
    if (!fabric_reset_in_core_n) begin
      slip_toggle <= 1'b0;
      slip_pending <= 1'b0;
      slip_hold <= '0;
    end else if (slip_flip) begin
      slip_toggle <= ~slip_toggle;
      slip_pending <= 1'b0;
      slip_hold <= COUNT_WIDTH'(HOLD_CYCLES);
    end else begin
      slip_pending <= slip_pending | st_slip;
      slip_hold <= slip_hold - COUNT_WIDTH'(slip_hold != '0);
    end
  end

  // framing toggle
  always_ff @(posedge core_clk) begin
    if (!fabric_reset_in_core_n) begin
      framing_toggle <= 1'b0;
      framing_pending <= 1'b0;
      framing_hold <= '0;
    end else if (framing_flip) begin
      framing_toggle <= ~framing_toggle;
      framing_pending <= 1'b0;
      framing_hold <= COUNT_WIDTH'(HOLD_CYCLES);
    end else begin
      framing_pending <= framing_pending | st_framing;
      framing_hold <= framing_hold - COUNT_WIDTH'(framing_hold != '0);
    end
  end

  // levels
  always_ff @(posedge core_clk) begin
    if (!logic_reset_n) begin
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
