// Reset synchronizer, asserted asynchronously and released through two flops
//
// Both stages need an asynchronous clear, which no ASAP7 scan flop has, so they
// map to DFFASRHQNx1 and stay out of the scan chains.

module bfn_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign rst_out_n = sync_second;

endmodule
