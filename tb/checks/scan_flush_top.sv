// The node in shift mode, for the scan flush: both clocks run together

module scan_flush_dut #(
  parameter int CHAINS = 22
) (
  input  logic              clock,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic         ant_ready;
  logic         up_credit;
  logic         up_rx_online;
  logic         dn_valid;
  logic         dn_sym;
  logic [3:0]   dn_sym_index;
  logic [127:0] dn_data;
  logic         dn_tx_online;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  rumonge_bfn u_node (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .ant_valid     (1'b0),
    .ant_ready     (ant_ready),
    .ant_data      (64'd0),
    .ant_sym       (1'b0),
    .ant_slot      (1'b0),
    .up_valid      (1'b0),
    .up_sym        (1'b0),
    .up_sym_index  (4'd0),
    .up_data       (128'd0),
    .up_credit     (up_credit),
    .up_tx_online  (1'b0),
    .up_rx_online  (up_rx_online),
    .dn_valid      (dn_valid),
    .dn_sym        (dn_sym),
    .dn_sym_index  (dn_sym_index),
    .dn_data       (dn_data),
    .dn_credit     (1'b0),
    .dn_rx_online  (1'b0),
    .dn_tx_online  (dn_tx_online),
    .fabric_clk    (clock),
    .fabric_rst_n  (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
