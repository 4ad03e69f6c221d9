// Alignment buffer: four 256-word SRAMs, one per column of link words
//
// Slot s of the 1024-word ring is row s[9:2] of SRAM s[1:0], so consecutive
// words fall in different SRAMs. Even cycles write and odd cycles read, so no
// SRAM is written and read in one cycle. A word that arrives in an odd cycle
// waits in the hold register and is written in the next cycle together with the
// word that arrives then. Read data is captured per SRAM in the cycle after
// the read, and that capture register holds it until the next read of the SRAM.

module bfn_align_buffer (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [9:0]       write_slot,
  input  logic [127:0]     write_data,

  output logic             read_phase,
  input  logic [3:0]       read_enable,
  input  logic [3:0][7:0]  read_row,
  output logic [3:0][127:0] read_data
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= ~read_phase;
    end
  end

  // hold register for words of read cycles
  logic         hold_valid;
  logic [9:0]   hold_slot;
  logic [127:0] hold_data;
  logic         hold_load;
  logic         hold_clk;

  assign hold_load = write_valid & read_phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  bfn_clock_gate u_hold_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_slot <= write_slot;
    hold_data <= write_data;
  end

  // SRAM columns
  logic [3:0] captured;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         from_hold;
    logic         from_port;
    logic         write;
    logic [7:0]   write_row;
    logic [127:0] column_data;
    logic         enable;
    logic [7:0]   address;
    logic [127:0] macro_data;
    logic         capture_clk;

    assign from_hold = hold_valid & (hold_slot[1:0] == 2'(column));
    assign from_port = write_valid & ~read_phase & (write_slot[1:0] == 2'(column));
    assign write = from_hold | from_port;
    assign write_row = from_hold ? hold_slot[9:2] : write_slot[9:2];
    assign column_data = from_hold ? hold_data : write_data;
    assign enable = write | (read_enable[column] & read_phase);
    assign address = read_phase ? read_row[column] : write_row;

    bfn_align_sram u_sram (
      .clk        (core_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (column_data),
      .read_data  (macro_data)
    );

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        captured[column] <= 1'b0;
      end else begin
        captured[column] <= read_enable[column] & read_phase;
      end
    end

    bfn_clock_gate u_capture_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (captured[column]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    logic [127:0] captured_data;

    always_ff @(posedge capture_clk) begin
      captured_data <= macro_data;
    end

    assign read_data[column] = captured_data;
  end

endmodule
