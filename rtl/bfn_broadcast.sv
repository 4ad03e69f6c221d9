// Broadcast, the spine registers between the west end and the tiles
//
// The first spine stage holds the admitted beat and each tile's enable, which
// the tiles take as bc_enable_next one cycle before the beat. The second stage
// and the weight beats are kept once for every column of four tiles, next to
// it, and a column's copy loads only when one of its tiles takes part, so the
// spine wires of idle columns stay still. Tile t sits in column t / 4.

module bfn_broadcast #(
  parameter int NUM_TILES = 16
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic [2:0]              beat_index,
  input  logic                    beat_swap,
  input  logic [63:0]             beat_data,
  input  logic                    beat_load,
  input  logic                    beat_data_load,
  input  logic [NUM_TILES-1:0]    beat_enable,

  input  logic                    wt_beat_valid,
  input  logic [3:0]              wt_beat_tile,
  input  logic [2:0]              wt_beat_index,
  input  logic [63:0]             wt_beat_data,

  output logic [NUM_TILES-1:0]    tile_rst_n,
  output logic [NUM_TILES-1:0]    bc_valid,
  output logic [NUM_TILES*3-1:0]  bc_beat,
  output logic [NUM_TILES*64-1:0] bc_data,
  output logic [NUM_TILES-1:0]    bc_swap,
  output logic [NUM_TILES-1:0]    bc_enable_next,
  output logic [NUM_TILES-1:0]    wt_valid,
  output logic [NUM_TILES*3-1:0]  wt_index,
  output logic [NUM_TILES*64-1:0] wt_data,

  output logic                    col_start,
  output logic [NUM_TILES-1:0]    col_beam_en
);

  localparam int NUM_COLUMNS = (NUM_TILES + 3) / 4;

  // first stage
  logic                 first_valid;
  logic [NUM_TILES-1:0] first_enable;
  logic [2:0]           first_beat;
  logic                 first_swap;
  logic [63:0]          first_data;
  logic                 first_control_clk;
  logic                 first_data_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_enable <= '0;
    end else begin
      first_valid <= beat_valid;
      first_enable <= beat_enable;
    end
  end

  bfn_clock_gate u_gate_first_control (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (first_control_clk)
  );

  always_ff @(posedge first_control_clk) begin
    if (!rst_n) begin
      first_beat <= 3'd0;
      first_swap <= 1'b0;
    end else begin
      first_beat <= beat_index;
      first_swap <= beat_swap;
    end
  end

  bfn_clock_gate u_gate_first_data (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (beat_data_load),
    .scan_en   (scan_en),
    .gated_clk (first_data_clk)
  );

  always_ff @(posedge first_data_clk) begin
    first_data <= beat_data;
  end

  assign bc_enable_next = first_enable;

  // collection start, with beat 7 in the second stage
  logic collect_load;
  logic collect_clk;

  assign collect_load = first_valid & (first_beat == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      col_start <= 1'b0;
    end else begin
      col_start <= collect_load;
    end
  end

  bfn_clock_gate u_gate_collect (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (collect_load),
    .scan_en   (scan_en),
    .gated_clk (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (!rst_n) begin
      col_beam_en <= '0;
    end else begin
      col_beam_en <= first_enable;
    end
  end

  // weight beat per tile
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wt_valid <= '0;
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        wt_valid[tile] <= wt_beat_valid & (wt_beat_tile == 4'(tile));
      end
    end
  end

  // column copies
  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
    localparam int FIRST_TILE = 4 * column;
    localparam int LAST_TILE = (4 * column + 3 < NUM_TILES) ? 4 * column + 3 : NUM_TILES - 1;
    localparam int WIDTH = LAST_TILE - FIRST_TILE + 1;

    logic        column_valid;
    logic [2:0]  column_beat;
    logic        column_swap;
    logic [63:0] column_data;
    logic        column_load;
    logic        column_clk;
    logic        reset_n;
    logic [2:0]  weight_index;
    logic [63:0] weight_data;
    logic        weight_load;
    logic        weight_clk;

    assign column_load = first_valid & (first_enable[LAST_TILE:FIRST_TILE] != WIDTH'(0));
    assign weight_load = wt_beat_valid & (wt_beat_tile[3:2] == 2'(column));

    // the tiles' synchronous reset, one register stage after the core reset
    always_ff @(posedge core_clk) begin
      reset_n <= rst_n;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        column_valid <= 1'b0;
      end else begin
        column_valid <= column_load;
      end
    end

    bfn_clock_gate u_gate_beat (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (column_load),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_data <= first_data;
    end

    always_ff @(posedge column_clk) begin
      if (!rst_n) begin
        column_beat <= 3'd0;
        column_swap <= 1'b0;
      end else begin
        column_beat <= first_beat;
        column_swap <= first_swap;
      end
    end

    bfn_clock_gate u_gate_weight (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (weight_load),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_data <= wt_beat_data;
    end

    always_ff @(posedge weight_clk) begin
      if (!rst_n) begin
        weight_index <= 3'd0;
      end else begin
        weight_index <= wt_beat_index;
      end
    end

    for (genvar tile = FIRST_TILE; tile <= LAST_TILE; tile++) begin : g_tile
      assign tile_rst_n[tile] = reset_n;
      assign bc_valid[tile] = column_valid;
      assign bc_beat[3 * tile +: 3] = column_beat;
      assign bc_swap[tile] = column_swap;
      assign bc_data[64 * tile +: 64] = column_data;
      assign wt_index[3 * tile +: 3] = weight_index;
      assign wt_data[64 * tile +: 64] = weight_data;
    end
  end

endmodule
