// The tile in shift mode, for the scan flush

module scan_flush_dut #(
  parameter int CHAINS = 1
) (
  input  logic              clock,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic        res_valid;
  logic [63:0] res_data;

  beam_tile u_tile (
    .core_clk       (clock),
    .rst_n          (1'b1),
    .bc_valid       (1'b0),
    .bc_beat        (3'd0),
    .bc_data        (64'd0),
    .bc_swap        (1'b0),
    .bc_enable_next (1'b0),
    .wt_valid       (1'b0),
    .wt_index       (3'd0),
    .wt_data        (64'd0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );

endmodule
