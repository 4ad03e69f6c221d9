// Weight loader
//
// The loader keeps a tag of what the tiles' shadow and active registers hold
// (bank, group and the beams loaded) and fills the shadow with the set that
// the sequencer wants next. A set is read as one 256-bit row per tile half,
// one row every four cycles, and each row goes out as four 64-bit beats to
// its tile. Beams outside the wanted mask are skipped. A swap admitted by the
// sequencer moves the tag to the active side, and a row written over AHB-Lite
// drops any tag of its bank and group, so the set is loaded again.

module bfn_weight_loader (
  input  logic          core_clk,
  input  logic          rst_n,

  input  logic          want_valid,
  input  logic          want_bank,
  input  logic [3:0]    want_group,
  input  logic [15:0]   want_mask,
  input  logic          swap_fire,
  input  logic          swap_bank,
  input  logic [3:0]    swap_group,
  input  logic [15:0]   swap_mask,
  input  logic          write_done,
  input  logic [4:0]    write_set,

  output logic          active_valid,
  output logic          active_bank,
  output logic [3:0]    active_group,
  output logic [15:0]   active_mask,
  output logic          shadow_valid,
  output logic          shadow_complete,
  output logic          shadow_bank,
  output logic [3:0]    shadow_group,
  output logic [15:0]   shadow_mask,

  output logic          read_enable,
  output logic [9:0]    read_row,
  input  logic [255:0]  read_data,

  output logic          wt_beat_valid,
  output logic [3:0]    wt_beat_tile,
  output logic [2:0]    wt_beat_index,
  output logic [63:0]   wt_beat_data
);

  // The sequencer decides on a swap from tags that are a cycle old, and the
  // swap reaches the tiles five cycles after admission. Holding off the first
  // read of a new load for eight cycles keeps its first beat well behind any
  // swap of the set it replaces.
  localparam logic [3:0] GUARD_CYCLES = 4'd8;

  function automatic logic holds(
    input logic        need_bank,
    input logic [3:0]  need_group,
    input logic [15:0] need_mask,
    input logic        tag_valid,
    input logic        tag_bank,
    input logic [3:0]  tag_group,
    input logic [15:0] tag_mask
  );
    logic same_set;
    logic covered;
    same_set = (need_bank == tag_bank) && (need_group == tag_group);
    covered = (need_mask & ~tag_mask) == 16'd0;
    return tag_valid && same_set && covered;
  endfunction

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        index = 4'(position);
      end
    end
    return index;
  endfunction

  // Writes arrive from the fabric side at least tens of cycles apart. Each is
  // remembered for two cycles, so that a swap decided on the tags of the
  // cycle before the write cannot mark the old set as active.
  logic       write_window;
  logic [1:0] write_age;
  logic       write_bank;
  logic [3:0] write_group;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_age <= 2'd0;
      write_bank <= 1'b0;
      write_group <= 4'd0;
    end else if (write_done) begin
      write_age <= 2'd2;
      write_bank <= write_set[4];
      write_group <= write_set[3:0];
    end else if (write_age != 2'd0) begin
      write_age <= write_age - 2'd1;
    end
  end

  assign write_window = write_age != 2'd0;

  // A new load starts a cycle after the wanted set is found in neither
  // register, so the tag compare has a cycle of its own.
  logic start_request;
  logic start;
  logic shadow_written;
  logic restart;
  logic want_in_active;
  logic want_in_shadow;

  assign want_in_active = holds(want_bank, want_group, want_mask,
                                active_valid, active_bank, active_group, active_mask);
  assign want_in_shadow = holds(want_bank, want_group, want_mask,
                                shadow_valid, shadow_bank, shadow_group, shadow_mask);
  assign start_request = want_valid & ~want_in_active & ~want_in_shadow & ~start;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= start_request;
    end
  end

  assign shadow_written = write_window & shadow_valid & (shadow_bank == write_bank) & (shadow_group == write_group);
  assign restart = start | shadow_written;

  // row reads
  logic        pending;
  logic [3:0]  guard;
  logic [1:0]  phase;
  logic [3:0]  tile;
  logic        half;
  logic [15:0] later_tiles;
  logic        read_fire;

  assign later_tiles = shadow_mask & (16'hFFFE << tile);
  assign read_fire = pending & (guard == 4'd0) & (phase == 2'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      guard <= 4'd0;
      phase <= 2'd0;
      tile <= 4'd0;
      half <= 1'b0;
    end else if (restart) begin
      pending <= start;
      guard <= GUARD_CYCLES;
      phase <= 2'd0;
      tile <= lowest_set(want_mask);
      half <= 1'b0;
    end else if (guard != 4'd0) begin
      guard <= guard - 4'd1;
    end else if (pending) begin
      phase <= phase + 2'd1;
      if (read_fire) begin
        half <= ~half;
        if (half) begin
          tile <= lowest_set(later_tiles);
          pending <= later_tiles != 16'd0;
        end
      end
    end
  end

  assign read_enable = read_fire;
  assign read_row = {shadow_bank, shadow_group, tile, half};

  // The store captures the row in the cycle after the read, and its four
  // beats leave over the four cycles after that.
  logic       flight_valid;
  logic [3:0] flight_tile;
  logic       flight_half;
  logic       capture_valid;
  logic [3:0] capture_tile;
  logic       capture_half;
  logic [1:0] capture_beat;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_tile <= 4'd0;
      flight_half <= 1'b0;
    end else begin
      flight_valid <= read_fire & ~restart;
      flight_tile <= tile;
      flight_half <= half;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_tile <= 4'd0;
      capture_half <= 1'b0;
      capture_beat <= 2'd0;
    end else if (restart) begin
      capture_valid <= 1'b0;
    end else if (flight_valid) begin
      capture_valid <= 1'b1;
      capture_tile <= flight_tile;
      capture_half <= flight_half;
      capture_beat <= 2'd0;
    end else if (capture_valid) begin
      capture_valid <= capture_beat != 2'd3;
      capture_beat <= capture_beat + 2'd1;
    end
  end

  assign wt_beat_valid = capture_valid;
  assign wt_beat_tile = capture_tile;
  assign wt_beat_index = {capture_half, capture_beat};
  assign wt_beat_data = read_data[64 * capture_beat +: 64];

  // shadow tag
  logic finish;

  assign finish = shadow_valid & ~shadow_complete & ~pending & ~flight_valid & ~capture_valid & (guard == 4'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      shadow_complete <= 1'b0;
      shadow_bank <= 1'b0;
      shadow_group <= 4'd0;
      shadow_mask <= 16'd0;
    end else if (start) begin
      shadow_valid <= 1'b1;
      shadow_complete <= 1'b0;
      shadow_bank <= want_bank;
      shadow_group <= want_group;
      shadow_mask <= want_mask;
    end else if (shadow_written) begin
      shadow_valid <= 1'b0;
      shadow_complete <= 1'b0;
    end else if (finish) begin
      shadow_complete <= 1'b1;
    end
  end

  // active tag: the beams that took part in the swap now hold its set
  logic swap_written;
  logic active_written;

  assign swap_written = write_window & (swap_bank == write_bank) & (swap_group == write_group);
  assign active_written = write_window & (active_bank == write_bank) & (active_group == write_group);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_bank <= 1'b0;
      active_group <= 4'd0;
      active_mask <= 16'd0;
    end else if (swap_fire) begin
      active_valid <= ~swap_written;
      active_bank <= swap_bank;
      active_group <= swap_group;
      active_mask <= swap_mask;
    end else if (active_written) begin
      active_valid <= 1'b0;
    end
  end

endmodule
