// Beam tile, one beam of the node
//
// Each beat brings two antennas, whose samples and weights are registered at the
// tile input, multiplied in two stages and added into 38-bit I and Q sums. Beat 7
// completes a sum, which is rounded half-up into the result register. The loader
// fills the shadow register during a PRB group, and bc_swap on beat 0 of the next
// group copies it to the active register. Every register group sits behind its
// own clock gate under a root gate, and all their enables are registered here.

module beam_tile (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [2:0]  bc_beat,
  input  logic [63:0] bc_data,
  input  logic        bc_swap,
  input  logic        bc_enable_next,
  input  logic        wt_valid,
  input  logic [2:0]  wt_index,
  input  logic [63:0] wt_data,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  // scan chains are stitched in layout
  assign scan_out = 1'b0;

  // pipeline valids
  logic input_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic sum_done;
  logic stage2_last;

  // Enables and weight beat, on the free-running clock. The input register
  // loads for every beat that bc_enable_next announced, so the top must keep
  // it low ahead of a bubble to hold the operands.
  logic        beat_enable;
  logic        busy;
  logic        busy_next;
  logic        input_swap;
  logic        load_valid;
  logic [2:0]  load_index;
  logic [63:0] load_data;
  logic        swap_beat;

  // The broadcast holds bc_swap through a bubble that follows beat 0, so a
  // swap counts only with its beat.
  assign swap_beat = bc_swap & bc_valid;

  // The root gate opens for any edge that a register behind it needs: a beat
  // announced or in flight, a swap, or a weight beat.
  assign busy_next = bc_enable_next
                   | beat_enable
                   | input_valid
                   | stage1_valid
                   | stage2_valid
                   | sum_done
                   | bc_swap
                   | wt_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_enable <= 1'b0;
      busy <= 1'b0;
      input_swap <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      beat_enable <= bc_enable_next;
      busy <= busy_next;
      input_swap <= swap_beat;
      load_valid <= wt_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    load_index <= wt_index;
    load_data <= wt_data;
  end

  // root clock gate
  logic root_clk;

  bfn_clock_gate u_root_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      sum_done <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      input_valid <= bc_valid & beat_enable;
      stage1_valid <= input_valid;
      stage2_valid <= stage1_valid;
      sum_done <= stage2_valid & stage2_last;
      res_valid <= sum_done;
    end
  end

  // Shadow and active weights, 64 bits for each beat. A weight beat reaches
  // the shadow two edges after it arrives, so the last beat of a set must come
  // at least two cycles before the bc_swap that takes the set, and the first
  // beat of the next set no earlier than the cycle of that bc_swap.
  logic [63:0] shadow_weights [8];
  logic [63:0] active_weights [8];

  for (genvar part = 0; part < 8; part++) begin : g_weights
    logic        shadow_write;
    logic        shadow_clk;
    logic        active_clk;
    logic [63:0] shadow_word;
    logic [63:0] active_word;

    assign shadow_write = load_valid & (load_index == part);

    bfn_clock_gate u_shadow_gate (
      .clk       (root_clk),
      .rst_n     (rst_n),
      .enable    (shadow_write),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    bfn_clock_gate u_active_gate (
      .clk       (root_clk),
      .rst_n     (rst_n),
      .enable    (input_swap),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_word <= load_data;
    end

    always_ff @(posedge active_clk) begin
      active_word <= shadow_word;
    end

    assign shadow_weights[part] = shadow_word;
    assign active_weights[part] = active_word;
  end

  // Tile input register, the multipliers' operands: two samples and their
  // weights. The active register takes a new set two edges after the beat
  // that swaps it in, so that beat (beat 0) and the beat right after it
  // (beat 1) take their weights straight from the shadow.
  logic        input_clk;
  logic [63:0] weight_next;
  logic [63:0] sample;
  logic [63:0] weight;
  logic        input_first;
  logic        input_last;

  always_comb begin
    if (swap_beat) begin
      weight_next = shadow_weights[0];
    end else if (input_swap) begin
      weight_next = shadow_weights[1];
    end else begin
      weight_next = active_weights[bc_beat];
    end
  end

  bfn_clock_gate u_input_gate (
    .clk       (root_clk),
    .rst_n     (rst_n),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample <= bc_data;
    weight <= weight_next;
    input_first <= bc_beat == 3'd0;
    input_last <= bc_beat == 3'd7;
  end

  // Stage 1, products split at the weight's byte boundary
  logic stage1_clk;
  logic stage1_first;
  logic stage1_last;

  bfn_clock_gate u_stage1_gate (
    .clk       (root_clk),
    .rst_n     (rst_n),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_first <= input_first;
    stage1_last <= input_last;
  end

  // Products of each antenna: 0 is xi*wi, 1 is xq*wq, 2 is xi*wq, 3 is xq*wi.
  logic signed [23:0] high_product [2][4];
  logic signed [23:0] low_product [2][4];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [15:0] sample_factor [4];
    logic signed [15:0] weight_factor [4];

    assign sample_factor[0] = sample[32*antenna +: 16];
    assign sample_factor[1] = sample[32*antenna+16 +: 16];
    assign sample_factor[2] = sample[32*antenna +: 16];
    assign sample_factor[3] = sample[32*antenna+16 +: 16];
    assign weight_factor[0] = weight[32*antenna +: 16];
    assign weight_factor[1] = weight[32*antenna+16 +: 16];
    assign weight_factor[2] = weight[32*antenna+16 +: 16];
    assign weight_factor[3] = weight[32*antenna +: 16];

    for (genvar product = 0; product < 4; product++) begin : g_product
      logic signed [7:0]  weight_high;
      logic signed [8:0]  weight_low;
      logic signed [23:0] high_part;
      logic signed [23:0] low_part;

      assign weight_high = weight_factor[product][15:8];
      assign weight_low = {1'b0, weight_factor[product][7:0]};

      always_ff @(posedge stage1_clk) begin
        high_part <= sample_factor[product] * weight_high;
        low_part <= sample_factor[product] * weight_low;
      end

      assign high_product[antenna][product] = high_part;
      assign low_product[antenna][product] = low_part;
    end
  end

  // Stage 2, both complex products and their sum
  logic               stage2_clk;
  logic signed [33:0] beat_sum_i;
  logic signed [33:0] beat_sum_q;
  logic signed [33:0] stage2_i;
  logic signed [33:0] stage2_q;
  logic               stage2_first;

  assign beat_sum_i = (34'(high_product[0][0]) <<< 8) + 34'(low_product[0][0])
                    - (34'(high_product[0][1]) <<< 8) - 34'(low_product[0][1])
                    + (34'(high_product[1][0]) <<< 8) + 34'(low_product[1][0])
                    - (34'(high_product[1][1]) <<< 8) - 34'(low_product[1][1]);

  assign beat_sum_q = (34'(high_product[0][2]) <<< 8) + 34'(low_product[0][2])
                    + (34'(high_product[0][3]) <<< 8) + 34'(low_product[0][3])
                    + (34'(high_product[1][2]) <<< 8) + 34'(low_product[1][2])
                    + (34'(high_product[1][3]) <<< 8) + 34'(low_product[1][3]);

  bfn_clock_gate u_stage2_gate (
    .clk       (root_clk),
    .rst_n     (rst_n),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_i <= beat_sum_i;
    stage2_q <= beat_sum_q;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
  end

  // Accumulators, one adder in the loop
  logic               sum_clk;
  logic signed [37:0] sum_i;
  logic signed [37:0] sum_q;
  logic signed [37:0] carried_i;
  logic signed [37:0] carried_q;

  assign carried_i = stage2_first ? 38'sd0 : sum_i;
  assign carried_q = stage2_first ? 38'sd0 : sum_q;

  bfn_clock_gate u_sum_gate (
    .clk       (root_clk),
    .rst_n     (rst_n),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= carried_i + 38'(stage2_i);
    sum_q <= carried_q + 38'(stage2_q);
  end

  // Half-up rounding into the result register
  logic               result_clk;
  logic signed [37:0] rounded_i;
  logic signed [37:0] rounded_q;

  assign rounded_i = sum_i + 38'sd32;
  assign rounded_q = sum_q + 38'sd32;

  bfn_clock_gate u_result_gate (
    .clk       (root_clk),
    .rst_n     (rst_n),
    .enable    (sum_done),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data[31:0] <= rounded_i[37:6];
    res_data[63:32] <= rounded_q[37:6];
  end

endmodule
