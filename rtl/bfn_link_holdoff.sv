// Online level of this node's link ends, held low after reset

module bfn_link_holdoff #(
  parameter int HOLDOFF = 256
) (
  input  logic core_clk,
  input  logic rst_n,
  output logic online
);

  localparam int COUNT_WIDTH = $clog2(HOLDOFF);

  logic [COUNT_WIDTH-1:0] count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
      online <= 1'b0;
    end else if (!online) begin
      count <= count + 1'b1;
      online <= (count == COUNT_WIDTH'(HOLDOFF - 1));
    end
  end

endmodule
