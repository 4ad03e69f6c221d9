// Weight store, four 256x256 macros holding 1024 rows
//
// A row address is {bank, group, tile, half}, and its two top bits pick the
// macro. Loader reads always win, and a row write from the register file
// takes any cycle in which its macro is not being read. Read data is held by
// the macro for one cycle only, so it is captured in that cycle.

module bfn_weight_store (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic [9:0]   read_row,
  output logic [255:0] read_data,

  input  logic         wrow_valid,
  input  logic [9:0]   wrow_row,
  input  logic [255:0] wrow_data,
  output logic         wrow_done
);

  localparam int MACROS = 4;

  // arbitration
  logic [1:0] read_macro;
  logic [1:0] write_macro;
  logic       write_request;
  logic       write_fire;

  assign read_macro = read_row[9:8];
  assign write_macro = wrow_row[9:8];

  // The row just written is still offered in the cycle of wrow_done.
  assign write_request = rst_n & wrow_valid & ~wrow_done;
  assign write_fire = write_request & ~(read_enable & (read_macro == write_macro));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wrow_done <= 1'b0;
    end else begin
      wrow_done <= write_fire;
    end
  end

  // macros
  logic [255:0] macro_data [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic       reading;
    logic       writing;
    logic [7:0] address;

    assign reading = read_enable & (read_macro == 2'(macro));
    assign writing = write_fire & (write_macro == 2'(macro));
    assign address = reading ? read_row[7:0] : wrow_row[7:0];

    bfn_weight_sram u_sram (
      .clk        (core_clk),
      .enable     (reading | writing),
      .write      (writing),
      .address    (address),
      .write_data (wrow_data),
      .read_data  (macro_data[macro])
    );
  end

  // read capture
  logic       read_pending;
  logic [1:0] read_pending_macro;
  logic       capture_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pending_macro <= 2'd0;
    end else begin
      read_pending <= read_enable;
      read_pending_macro <= read_macro;
    end
  end

  bfn_clock_gate u_gate_capture (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data[read_pending_macro];
  end

endmodule
