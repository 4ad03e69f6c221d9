// Multiplier operand hold in a run of the top-level testbench
//
// The testbench runs as it stands, and we watch every tile's operand
// registers (sample and weight at the tile input) from outside. A tile whose
// beam is off in every value written to BEAM_MASK must never load them, and
// no tile may load them for an idle beat, one without bc_valid or without the
// enable that bc_enable_next announced a cycle earlier.

`timescale 1ns/1ps

module operand_hold_tb;

  localparam int NUM_TILES = 16;
  localparam logic [15:0] BEAM_MASK_ADDRESS = 16'h0004;

  rumonge_bfn_tb u_bench ();

  // BEAM_MASK writes that completed with OKAY, seen on the AHB-Lite port
  logic        write_pending = 1'b0;
  logic [15:0] write_address;
  logic [15:0] masked_always = 16'hFFFF;
  int          mask_writes = 0;

  always @(posedge u_bench.fabric_clk) begin
    if (write_pending && u_bench.ahb_hreadyout === 1'b1) begin
      if (write_address == BEAM_MASK_ADDRESS && u_bench.ahb_hresp === 1'b0) begin
        masked_always &= ~u_bench.ahb_hwdata[15:0];
        mask_writes++;
      end
      write_pending <= 1'b0;
    end
    if (u_bench.ahb_hsel === 1'b1 && u_bench.ahb_htrans[1] === 1'b1 && u_bench.ahb_hready === 1'b1
        && u_bench.ahb_hwrite === 1'b1) begin
      write_pending <= 1'b1;
      write_address <= u_bench.ahb_haddr;
    end
  end

  longint idle_toggles [NUM_TILES];
  longint load_toggles [NUM_TILES];
  longint idle_beats [NUM_TILES];
  longint idle_beats_held [NUM_TILES];
  longint loads [NUM_TILES];

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    logic [127:0] operands;
    logic [127:0] last_operands;
    logic         announced = 1'b0;
    logic         hold_due = 1'b0;
    logic         watching = 1'b0;

    assign operands = {u_bench.dut.g_tile[tile].u_tile.sample, u_bench.dut.g_tile[tile].u_tile.weight};

    initial begin
      idle_toggles[tile] = 0;
      load_toggles[tile] = 0;
      idle_beats[tile] = 0;
      idle_beats_held[tile] = 0;
      loads[tile] = 0;
    end

    // The value read at an edge is the one the edge before it loaded, so
    // each edge judges the load of the one before.
    always @(posedge u_bench.core_clk) begin
      int toggles;
      toggles = $countones(operands ^ last_operands);
      if (watching) begin
        if (hold_due) begin
          idle_beats[tile]++;
          idle_beats_held[tile] += toggles == 0;
          idle_toggles[tile] += toggles;
        end else begin
          loads[tile]++;
          load_toggles[tile] += toggles;
        end
      end
      last_operands <= operands;
      watching <= u_bench.dut.g_tile[tile].u_tile.rst_n === 1'b1;
      hold_due <= !(u_bench.dut.g_tile[tile].u_tile.bc_valid === 1'b1 && announced);
      announced <= u_bench.dut.g_tile[tile].u_tile.bc_enable_next === 1'b1;
    end
  end

  final begin
    longint masked_toggles;
    longint toggles;
    longint beats;
    longint held;
    longint loaded;
    int masked_tiles;
    masked_toggles = 0;
    toggles = 0;
    beats = 0;
    held = 0;
    loaded = 0;
    masked_tiles = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      toggles += idle_toggles[tile];
      beats += idle_beats[tile];
      held += idle_beats_held[tile];
      loaded += loads[tile];
      if (mask_writes > 0 && masked_always[tile]) begin
        masked_tiles++;
        masked_toggles += idle_toggles[tile] + load_toggles[tile];
        toggles += load_toggles[tile];
      end
    end
    if (loaded == 0 || beats == 0) begin
      $display("CHECK operand_hold FAIL cannot run: %0d loads, %0d idle tile beats", loaded, beats);
    end else begin
      $display("operand_hold: %0d BEAM_MASK writes, tiles masked throughout: %0d (mask %h)", mask_writes,
               masked_tiles, masked_always);
      $display("operand_hold: %0d operand bit toggles on idle beats or in masked tiles, %0d of them in masked tiles",
               toggles, masked_toggles);
      $display("operand_hold: %0d of %0d idle tile beats held, %0d loads", held, beats, loaded);
      $display("CHECK operand_hold %s %0d toggles on masked or idle beats, %0.2f%% of %0d idle tile beats held",
               toggles == 0 ? "PASS" : "FAIL", toggles, 100.0 * real'(held) / real'(beats), beats);
    end
  end

endmodule
