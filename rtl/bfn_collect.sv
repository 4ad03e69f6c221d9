// Collection: beam results plus upstream words, one beam pair per cycle
//
// Every admitted subcarrier leaves an entry with its pairing, its buffer slot
// and its downstream marker. Two cycles after col_start the entry starts a
// run of NUM_PAIRS word slots. Pair p asks the alignment buffer for its word
// in cycle col_start+3+p (a write cycle defers the read by one), takes the two
// tile results at col_start+5+p, and goes through two gather registers and the
// saturating add to the downstream registers at col_start+8+p.

module bfn_collect #(
  parameter int NUM_TILES = 16
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      col_start,
  input  logic [NUM_TILES-1:0]      col_beam_en,
  input  logic [NUM_TILES*64-1:0]   res_data,

  input  logic                      take,
  input  logic                      take_pair,
  input  logic [9:0]                take_base,
  input  logic                      take_sym,
  input  logic [3:0]                take_index,
  input  logic                      take_send,

  input  logic                      up_link_up,
  input  logic                      dn_link_up,

  input  logic                      read_phase,
  output logic [3:0]                read_enable,
  output logic [3:0][7:0]           read_row,
  input  logic [3:0][127:0]         read_data,
  output logic [1:0]                free_reads,

  output logic                      dn_valid,
  output logic                      dn_sym,
  output logic [3:0]                dn_sym_index,
  output logic [127:0]              dn_data
);

  localparam int NUM_PAIRS = (NUM_TILES + 1) / 2;
  localparam int BEAMS = 2 * NUM_PAIRS;
  localparam int PAIR_WIDTH = $clog2(NUM_PAIRS);

  // admitted subcarriers waiting for collection
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]      entry_pair;
  logic [ENTRIES-1:0]      entry_send;
  logic [ENTRIES-1:0][9:0] entry_base;
  logic [ENTRIES-1:0]      entry_sym;
  logic [ENTRIES-1:0][3:0] entry_index;
  logic [1:0]              entry_write;
  logic [1:0]              entry_read;
  logic [2:0]              entry_count;
  logic                    start;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic store;
    logic entry_clk;

    assign store = take & (entry_write == 2'(entry));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        entry_pair[entry] <= 1'b0;
        entry_send[entry] <= 1'b0;
      end else if (store) begin
        entry_pair[entry] <= take_pair;
        entry_send[entry] <= take_send;
      end else begin
        entry_pair[entry] <= entry_pair[entry] & up_link_up;
        entry_send[entry] <= entry_send[entry] & dn_link_up;
      end
    end

    bfn_clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (store),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [9:0] stored_base;
    logic       stored_sym;
    logic [3:0] stored_index;

    always_ff @(posedge entry_clk) begin
      stored_base <= take_base;
      stored_sym <= take_sym;
      stored_index <= take_index;
    end

    assign entry_base[entry] = stored_base;
    assign entry_sym[entry] = stored_sym;
    assign entry_index[entry] = stored_index;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_write <= 2'd0;
      entry_read <= 2'd0;
      entry_count <= 3'd0;
    end else begin
      if (take) begin
        entry_write <= entry_write + 1'b1;
      end
      if (start & (entry_count != 3'd0)) begin
        entry_read <= entry_read + 1'b1;
      end
      entry_count <= entry_count + 3'(take) - 3'(start & (entry_count != 3'd0));
    end
  end

  // col_start to the start of the run
  logic [1:0] start_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_delay <= 2'd0;
    end else begin
      start_delay <= {start_delay[0], col_start};
    end
  end

  assign start = start_delay[1];

  // beam enables, held from col_start until the run takes them
  logic [NUM_TILES-1:0] start_mask;
  logic [NUM_TILES-1:0] run_mask;
  logic                 start_mask_clk;
  logic                 run_mask_clk;

  bfn_clock_gate u_start_mask_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (col_start),
    .scan_en   (scan_en),
    .gated_clk (start_mask_clk)
  );

  always_ff @(posedge start_mask_clk) begin
    start_mask <= col_beam_en;
  end

  bfn_clock_gate u_run_mask_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (run_mask_clk)
  );

  always_ff @(posedge run_mask_clk) begin
    run_mask <= start_mask;
  end

  logic [BEAMS-1:0] mask_wide;

  assign mask_wide = BEAMS'(run_mask);

  // the run of word slots
  logic                  run_active;
  logic [PAIR_WIDTH-1:0] run_pair;
  logic [9:0]            run_base;
  logic                  run_use;
  logic                  run_send;
  logic                  run_sym;
  logic [3:0]            run_index;
  logic                  run_last;
  logic                  entry_ready;

  assign run_last = (run_pair == PAIR_WIDTH'(NUM_PAIRS - 1));
  assign entry_ready = (entry_count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_pair <= '0;
      run_use <= 1'b0;
      run_send <= 1'b0;
    end else if (start) begin
      run_active <= 1'b1;
      run_pair <= '0;
      run_use <= entry_ready & entry_pair[entry_read];
      run_send <= entry_ready & entry_send[entry_read];
    end else begin
      if (run_active & run_last) begin
        run_active <= 1'b0;
      end
      if (run_active) begin
        run_pair <= run_pair + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      run_base <= entry_base[entry_read];
      run_sym <= entry_sym[entry_read];
      run_index <= entry_index[entry_read];
    end
  end

  // Buffer reads. A run that has started reads its words even if the link
  // goes down meanwhile, because the buffer is not written again before the
  // link has been down for the hold-off.
  logic [9:0] request_slot;
  logic       request;
  logic       issue;
  logic       deferred;
  logic [1:0] deferred_column;
  logic [7:0] deferred_row;

  assign request_slot = run_base + 10'(run_pair);
  assign request = run_active & run_use;
  assign issue = request & read_phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= request & ~read_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    deferred_column <= request_slot[1:0];
    deferred_row <= request_slot[9:2];
  end

  for (genvar column = 0; column < 4; column++) begin : g_read
    logic from_deferred;

    assign from_deferred = deferred & (deferred_column == 2'(column));
    assign read_enable[column] = (issue & (request_slot[1:0] == 2'(column))) | from_deferred;
    assign read_row[column] = from_deferred ? deferred_row : request_slot[9:2];
  end

  assign free_reads = 2'(issue) + 2'(deferred);

  // word pipeline
  logic                  stage1_valid;
  logic                  stage1_first;
  logic                  stage1_sym;
  logic [3:0]            stage1_index;
  logic                  stage1_send;
  logic                  stage1_use;
  logic [1:0]            stage1_column;
  logic [PAIR_WIDTH-1:0] stage1_pair;
  logic [1:0]            stage1_enable;

  logic                  stage2_valid;
  logic                  stage2_first;
  logic                  stage2_sym;
  logic [3:0]            stage2_index;
  logic                  stage2_send;
  logic                  stage2_use;
  logic [1:0]            stage2_column;

  logic                  stage3_valid;
  logic                  stage3_first;
  logic                  stage3_sym;
  logic [3:0]            stage3_index;
  logic                  stage3_send;
  logic                  stage3_use;
  logic [1:0]            stage3_column;

  logic                  stage4_valid;
  logic                  stage4_first;
  logic                  stage4_sym;
  logic [3:0]            stage4_index;
  logic                  stage4_send;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= run_active;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_first <= (run_pair == '0);
    stage1_sym <= run_sym;
    stage1_index <= run_index;
    stage1_send <= run_send;
    stage1_use <= request;
    stage1_column <= request_slot[1:0];
    stage1_pair <= run_pair;
    stage1_enable <= mask_wide[2*run_pair +: 2];

    stage2_first <= stage1_first;
    stage2_sym <= stage1_sym;
    stage2_index <= stage1_index;
    stage2_send <= stage1_send;
    stage2_use <= stage1_use;
    stage2_column <= stage1_column;

    stage3_first <= stage2_first;
    stage3_sym <= stage2_sym;
    stage3_index <= stage2_index;
    stage3_send <= stage2_send;
    stage3_use <= stage2_use;
    stage3_column <= stage2_column;

    stage4_first <= stage3_first;
    stage4_sym <= stage3_sym;
    stage4_index <= stage3_index;
    stage4_send <= stage3_send;
  end

  // result select, one-hot per beam, disabled beams and the missing beam off
  logic [BEAMS-1:0]    beam_select;
  logic [BEAMS*64-1:0] results_wide;

  assign results_wide = (BEAMS * 64)'(res_data);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beam_select <= '0;
    end else begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        beam_select[beam] <= stage1_valid & (stage1_pair == PAIR_WIDTH'(beam / 2)) & stage1_enable[beam % 2];
      end
    end
  end

  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      selected[63:0] = selected[63:0] | (results_wide[128*pair +: 64] & {64{beam_select[2*pair]}});
      selected[127:64] = selected[127:64] | (results_wide[128*pair+64 +: 64] & {64{beam_select[2*pair+1]}});
    end
  end

  // gather registers and the upstream word
  logic [127:0] gather1;
  logic [127:0] gather2;
  logic [127:0] upstream;
  logic         gather1_clk;
  logic         gather2_clk;

  bfn_clock_gate u_gather1_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (gather1_clk)
  );

  always_ff @(posedge gather1_clk) begin
    gather1 <= selected;
  end

  bfn_clock_gate u_gather2_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (gather2_clk)
  );

  always_ff @(posedge gather2_clk) begin
    gather2 <= gather1;
    upstream <= stage3_use ? read_data[stage3_column] : 128'd0;
  end

  // saturating add into the downstream port registers
  logic [127:0] sum;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [32:0] wide;
    logic        overflow;

    assign wide = {gather2[32*lane+31], gather2[32*lane +: 32]} + {upstream[32*lane+31], upstream[32*lane +: 32]};
    assign overflow = wide[32] ^ wide[31];
    assign sum[32*lane +: 32] = overflow ? {wide[32], {31{~wide[32]}}} : wide[31:0];
  end

  logic         out_valid;
  logic         out_word;
  logic         out_sym;
  logic [3:0]   out_index;
  logic         dn_data_clk;

  assign out_word = stage4_valid & stage4_send & dn_link_up;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sym <= 1'b0;
      out_index <= 4'd0;
    end else begin
      out_valid <= out_word;
      out_sym <= out_word & stage4_first & stage4_sym;
      out_index <= stage4_index;
    end
  end

  bfn_clock_gate u_dn_data_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (dn_data_clk)
  );

  always_ff @(posedge dn_data_clk) begin
    dn_data <= sum;
  end

  assign dn_valid = out_valid & rst_n;
  assign dn_sym = out_sym;
  assign dn_sym_index = out_index;

endmodule
