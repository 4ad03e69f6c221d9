// Four-state check that no output of the node is unknown once both resets have acted

`timescale 1ns/1ps

module reset_x_tb;

  localparam int NUM_TILES = 16;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 600;
  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime FABRIC_PERIOD = 4.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // every input idle
  logic                 ant_valid = 1'b0;
  logic [63:0]          ant_data = '0;
  logic                 ant_sym = 1'b0;
  logic                 ant_slot = 1'b0;
  logic                 up_valid = 1'b0;
  logic                 up_sym = 1'b0;
  logic [3:0]           up_sym_index = '0;
  logic [127:0]         up_data = '0;
  logic                 up_tx_online = 1'b0;
  logic                 dn_credit = 1'b0;
  logic                 dn_rx_online = 1'b0;
  logic                 ahb_hsel = 1'b0;
  logic [15:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = '0;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [2:0]           ahb_hburst = '0;
  logic [3:0]           ahb_hprot = '0;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready = 1'b1;
  logic                 scan_en = 1'b0;
  logic [NUM_TILES+5:0] scan_in = '0;

  logic                 ant_ready;
  logic                 up_credit;
  logic                 up_rx_online;
  logic                 dn_valid;
  logic                 dn_sym;
  logic [3:0]           dn_sym_index;
  logic [127:0]         dn_data;
  logic                 dn_tx_online;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic [NUM_TILES+5:0] scan_out;

  rumonge_bfn dut (.*);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

  // Checks begin once each reset has been low for 32 of its own cycles and
  // run through the release and the link hold-off that follows it.
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  bit reported[string];
  int core_samples = 0;
  int fabric_samples = 0;

  function automatic void expect_known(string name, logic [127:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      $display("reset_x: %s is unknown at %0.3f ns: %h", name, $realtime, value);
      reported[name] = 1'b1;
    end
  endfunction

  // Data outputs that a valid qualifies are checked only with it: dn_data
  // with dn_valid, dn_sym_index with dn_sym.
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      expect_known("ant_ready", ant_ready);
      expect_known("up_credit", up_credit);
      expect_known("up_rx_online", up_rx_online);
      expect_known("dn_valid", dn_valid);
      expect_known("dn_sym", dn_sym);
      expect_known("dn_tx_online", dn_tx_online);
      expect_known("scan_out", scan_out);
      if (dn_valid === 1'b1) begin
        expect_known("dn_data", dn_data);
      end
      if (dn_sym === 1'b1) begin
        expect_known("dn_sym_index", dn_sym_index);
      end
    end
  end

  // ahb_hrdata is defined only in the data phase of a read, and no read is made
  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      fabric_samples++;
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fabric_clk);
        fabric_checked = 1'b1;
      end
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (core_samples == 0 || fabric_samples == 0) begin
      $display("CHECK reset_x FAIL cannot run: no samples");
      $error("no samples");
    end else if (reported.size() > 0) begin
      $display("CHECK reset_x FAIL %0d outputs unknown after reset", reported.size());
      $error("unknown outputs");
    end else begin
      $display("CHECK reset_x PASS 0 outputs unknown in %0d core and %0d fabric cycles from reset", core_samples,
               fabric_samples);
    end
    $finish;
  end

endmodule
