// Simulation model of the fakeram7_256x256 macro: writes overwrite, and rd_out
// holds the word read in the cycle after a read and X in every other cycle.

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];
  logic         control_unknown;

  assign control_unknown = (^{ce_in, we_in, addr_in}) === 1'bx;

  // An unknown select, write or address may have hit any word, so the whole
  // array is lost, as in the kit's model.
  always_ff @(posedge clk) begin
    if (control_unknown && ce_in !== 1'b0) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // read port
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !control_unknown) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
