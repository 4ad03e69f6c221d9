// Downstream link, sending end
//
// The credit counter holds the words that the downstream receiver has room
// for and that no admitted subcarrier has reserved yet. It is zero while the
// link is down, and it saturates at DEPTH, the most that any receiver returns.
// A subcarrier admitted while the link is down, or without NUM_PAIRS credits,
// is computed but never sent.

module bfn_link_tx #(
  parameter int NUM_PAIRS = 8,
  parameter int DEPTH = 1024
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic dn_credit,
  input  logic dn_rx_online,
  output logic dn_tx_online,

  input  logic online,
  input  logic take,

  output logic link_up,
  output logic send_ok,
  output logic grant_ok
);

  // port registers
  logic credit_q;
  logic rx_online_q;
  logic tx_online_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      rx_online_q <= 1'b0;
      tx_online_q <= 1'b0;
    end else begin
      credit_q <= dn_credit;
      rx_online_q <= dn_rx_online;
      tx_online_q <= online;
    end
  end

  assign dn_tx_online = tx_online_q & rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= rx_online_q & tx_online_q;
    end
  end

  // credit counter
  logic [10:0] credits;
  logic [10:0] reserved;
  logic [10:0] raised;

  assign send_ok = link_up & (credits >= 11'(NUM_PAIRS));
  assign reserved = (take & send_ok) ? credits - 11'(NUM_PAIRS) : credits;
  assign raised = reserved + 11'(credit_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n || !link_up) begin
      credits <= 11'd0;
    end else if (raised > 11'(DEPTH)) begin
      credits <= 11'(DEPTH);
    end else begin
      credits <= raised;
    end
  end

  // registered for the grant, which is used one cycle later
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_ok <= 1'b0;
    end else begin
      grant_ok <= link_up & (credits >= 11'(NUM_PAIRS));
    end
  end

endmodule
