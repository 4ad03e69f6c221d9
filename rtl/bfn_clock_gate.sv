// Clock gate, ICGx1 of the ASAP7 kit
//
// The enable is forced on while rst_n is low, so that registers behind a
// closed gate still see the clock edges of a synchronous reset. scan_en
// opens the gate through the cell's test pin in shift mode.

module bfn_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_request;

  assign open_request = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
