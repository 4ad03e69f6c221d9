// Antenna input and sequencer
//
// Beats are captured in a port register, tagged with their place in the slot
// (beat, PRB group, symbol, bank) and queued in a three-entry buffer whose head
// is the input register. Beat 0 of a subcarrier leaves the head only when its
// group's weights are in the tiles, the chain grants it and the core is
// configured and running; beats 1 to 7 follow as they arrive. Every admission
// term but the grant is registered a cycle ahead, so the grant from the east
// end meets a single gate on its way back as adm_take.

module bfn_sequencer #(
  parameter int NUM_TILES = 16
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ant_valid,
  output logic                 ant_ready,
  input  logic [63:0]          ant_data,
  input  logic                 ant_sym,
  input  logic                 ant_slot,

  input  logic                 cfg_valid,
  input  logic                 cfg_run,
  input  logic                 cfg_next_bank,
  input  logic [15:0]          cfg_beam_mask,
  input  logic [15:0]          cfg_group_mask,
  input  logic [11:0]          cfg_symbol_len,

  output logic                 adm_valid,
  output logic                 adm_sym,
  output logic [3:0]           adm_sym_index,
  input  logic                 adm_grant,
  output logic                 adm_take,

  input  logic                 active_valid,
  input  logic                 active_bank,
  input  logic [3:0]           active_group,
  input  logic [15:0]          active_mask,
  input  logic                 shadow_valid,
  input  logic                 shadow_complete,
  input  logic                 shadow_bank,
  input  logic [3:0]           shadow_group,
  input  logic [15:0]          shadow_mask,

  output logic                 want_valid,
  output logic                 want_bank,
  output logic [3:0]           want_group,
  output logic [15:0]          want_mask,
  output logic                 swap_fire,
  output logic                 swap_bank,
  output logic [3:0]           swap_group,
  output logic [15:0]          swap_mask,

  output logic                 beat_valid,
  output logic [2:0]           beat_index,
  output logic                 beat_swap,
  output logic [63:0]          beat_data,
  output logic                 beat_load,
  output logic                 beat_data_load,
  output logic [NUM_TILES-1:0] beat_enable,

  output logic                 st_framing,
  output logic                 st_bank_in_use
);

  localparam logic [15:0] TILE_MASK = 16'((32'd1 << NUM_TILES) - 32'd1);
  localparam int DEPTH = 3;
  localparam logic [7:0] LAST_OFFSET = 8'd215;

  // A need is met by a weight register when it holds the same bank and group
  // for at least every beam that the need enables.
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

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // port register
  logic        ant_ready_q;
  logic        accept;
  logic        port_clk;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_sym;
  logic        port_slot;

  assign ant_ready = ant_ready_q & rst_n;
  assign accept = ant_valid & ant_ready;

  bfn_clock_gate u_gate_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ant_data;
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_sym <= 1'b0;
      port_slot <= 1'b0;
    end else begin
      port_sym <= ant_sym;
      port_slot <= ant_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // groups present in a symbol of the configured length
  logic [15:0] cfg_present;
  logic [15:0] cfg_tile_mask;
  logic        symbol_first_active;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      cfg_present[group] = cfg_symbol_len > 12'(216 * group);
    end
  end

  assign cfg_tile_mask = cfg_beam_mask & TILE_MASK;
  assign symbol_first_active = cfg_group_mask[0] & cfg_present[0];

  // arrival state, for the last beat that was taken from the port register
  logic        arrival_synced;
  logic [2:0]  arrival_beat;
  logic        arrival_keep;
  logic [3:0]  arrival_sym_index;
  logic        arrival_bank;
  logic [3:0]  arrival_group;
  logic [7:0]  arrival_offset;
  logic [11:0] arrival_remaining;
  logic        arrival_over;
  logic        arrival_beyond;
  logic        arrival_active;
  logic [15:0] arrival_beam_mask;
  logic [15:0] arrival_group_mask;
  logic [15:0] arrival_present;

  // the same for the subcarrier after it, one cycle behind
  logic [3:0]  next_group;
  logic [7:0]  next_offset;
  logic [11:0] next_remaining;
  logic        next_over;
  logic        next_beyond;
  logic        next_active;

  // beat classification
  logic       port_first;
  logic       port_slot_start;
  logic       port_sym_start;
  logic       port_continue;
  logic       port_drop_unsynced;
  logic       port_drop_long;
  logic       port_keep;
  logic       port_write;
  logic       port_count;
  logic       port_marker_error;
  logic [3:0] tag_sym_index;
  logic       tag_bank;
  logic [3:0] tag_group;
  logic       tag_active;

  assign port_first = arrival_beat == 3'd0;
  assign port_slot_start = port_first & port_slot;
  assign port_sym_start = port_first & (port_sym | port_slot);
  assign port_continue = port_first & ~port_sym_start;
  assign port_drop_unsynced = port_first & ~arrival_synced & ~port_slot;
  assign port_drop_long = port_continue & arrival_synced & next_over;
  assign port_marker_error = ~port_first & (port_sym | port_slot);

  always_comb begin
    if (port_first) begin
      port_keep = ~port_drop_unsynced & ~port_drop_long;
    end else begin
      port_keep = arrival_keep;
    end
  end

  assign port_write = port_valid & port_keep;
  assign port_count = port_valid & ~port_drop_unsynced;

  always_comb begin
    if (port_slot_start) begin
      tag_sym_index = 4'd0;
    end else if (port_sym_start) begin
      tag_sym_index = arrival_sym_index + 4'd1;
    end else begin
      tag_sym_index = arrival_sym_index;
    end
  end

  assign tag_bank = port_slot_start ? cfg_next_bank : arrival_bank;

  always_comb begin
    if (port_sym_start) begin
      tag_group = 4'd0;
      tag_active = symbol_first_active;
    end else if (port_first) begin
      tag_group = next_group;
      tag_active = next_active;
    end else begin
      tag_group = arrival_group;
      tag_active = arrival_active;
    end
  end

  // beat counter
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arrival_beat <= 3'd0;
      arrival_synced <= 1'b0;
      arrival_keep <= 1'b0;
    end else if (port_count) begin
      arrival_beat <= arrival_beat + 3'd1;
      arrival_synced <= arrival_synced | port_slot_start;
      arrival_keep <= port_keep;
    end
  end

  // subcarrier position
  logic subcarrier_clk;
  logic subcarrier_load;
  logic subcarrier_changed;

  assign subcarrier_load = port_count & port_first;

  bfn_clock_gate u_gate_subcarrier (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (subcarrier_load),
    .scan_en   (scan_en),
    .gated_clk (subcarrier_clk)
  );

  always_ff @(posedge subcarrier_clk) begin
    if (!rst_n) begin
      arrival_sym_index <= 4'd0;
      arrival_bank <= 1'b0;
      arrival_group <= 4'd0;
      arrival_offset <= 8'd0;
      arrival_remaining <= 12'd0;
      arrival_over <= 1'b1;
      arrival_beyond <= 1'b0;
      arrival_active <= 1'b0;
    end else if (port_sym_start) begin
      arrival_sym_index <= tag_sym_index;
      arrival_bank <= tag_bank;
      arrival_group <= 4'd0;
      arrival_offset <= 8'd0;
      arrival_remaining <= cfg_symbol_len - 12'd1;
      arrival_over <= ~cfg_present[0];
      arrival_beyond <= 1'b0;
      arrival_active <= symbol_first_active;
    end else begin
      arrival_group <= next_group;
      arrival_offset <= next_offset;
      arrival_remaining <= next_remaining;
      arrival_over <= next_over;
      arrival_beyond <= next_beyond;
      arrival_active <= next_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      subcarrier_changed <= 1'b0;
    end else begin
      subcarrier_changed <= subcarrier_load;
    end
  end

  // configuration of the symbol in arrival
  logic symbol_clk;
  logic symbol_load;

  assign symbol_load = port_count & port_sym_start;

  bfn_clock_gate u_gate_symbol (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (symbol_load),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (!rst_n) begin
      arrival_beam_mask <= 16'd0;
      arrival_group_mask <= 16'd0;
      arrival_present <= 16'd0;
    end else begin
      arrival_beam_mask <= cfg_tile_mask;
      arrival_group_mask <= cfg_group_mask;
      arrival_present <= cfg_present;
    end
  end

  // Beat 0 of the next subcarrier comes at least seven beats after this one,
  // so its position can be worked out a cycle late.
  logic next_clk;
  logic group_end;

  assign group_end = arrival_offset == LAST_OFFSET;

  bfn_clock_gate u_gate_next (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (subcarrier_changed),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_n) begin
      next_group <= 4'd0;
      next_offset <= 8'd0;
      next_remaining <= 12'd0;
      next_over <= 1'b1;
      next_beyond <= 1'b0;
      next_active <= 1'b0;
    end else begin
      next_group <= group_end ? arrival_group + 4'd1 : arrival_group;
      next_offset <= group_end ? 8'd0 : arrival_offset + 8'd1;
      next_remaining <= arrival_remaining - 12'd1;
      next_over <= arrival_over | (arrival_remaining == 12'd0);
      next_beyond <= arrival_beyond | (group_end & (arrival_group == 4'd15));
      next_active <= arrival_group_mask[group_end ? arrival_group + 4'd1 : arrival_group]
                   & ~arrival_beyond
                   & ~(group_end & (arrival_group == 4'd15));
    end
  end

  // input buffer
  logic [63:0] entry_data [DEPTH];
  logic [2:0]  entry_beat [DEPTH];
  logic        entry_first [DEPTH];
  logic        entry_sym [DEPTH];
  logic        entry_slot [DEPTH];
  logic [3:0]  entry_sym_index [DEPTH];
  logic        entry_bank [DEPTH];
  logic [3:0]  entry_group [DEPTH];
  logic        entry_active [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  second_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;
    logic [63:0] stored_data;
    logic [2:0]  stored_beat;
    logic        stored_first;
    logic        stored_sym;
    logic        stored_slot;
    logic [3:0]  stored_sym_index;
    logic        stored_bank;
    logic [3:0]  stored_group;
    logic        stored_active;

    assign entry_load = port_write & (write_pointer == 2'(entry));

    bfn_clock_gate u_gate_entry (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= port_data;
    end

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored_beat <= 3'd0;
        stored_first <= 1'b0;
        stored_sym <= 1'b0;
        stored_slot <= 1'b0;
        stored_sym_index <= 4'd0;
        stored_bank <= 1'b0;
        stored_group <= 4'd0;
        stored_active <= 1'b0;
      end else begin
        stored_beat <= arrival_beat;
        stored_first <= port_first;
        stored_sym <= port_sym_start;
        stored_slot <= port_slot_start;
        stored_sym_index <= tag_sym_index;
        stored_bank <= tag_bank;
        stored_group <= tag_group;
        stored_active <= tag_active;
      end
    end

    assign entry_data[entry] = stored_data;
    assign entry_beat[entry] = stored_beat;
    assign entry_first[entry] = stored_first;
    assign entry_sym[entry] = stored_sym;
    assign entry_slot[entry] = stored_slot;
    assign entry_sym_index[entry] = stored_sym_index;
    assign entry_bank[entry] = stored_bank;
    assign entry_group[entry] = stored_group;
    assign entry_active[entry] = stored_active;
  end

  assign count_next = count - 2'(pop) + 2'(port_write);
  assign second_pointer = advance(read_pointer);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (port_write) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= second_pointer;
      end
      count <= count_next;
    end
  end

  // Ready promises room for every beat that is in the port register or may
  // arrive next cycle, since it is registered.
  logic [2:0] occupancy_next;

  assign occupancy_next = {1'b0, count_next} + {2'b00, accept};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ant_ready_q <= 1'b0;
    end else begin
      ant_ready_q <= cfg_valid & cfg_run & (occupancy_next <= 3'd2);
    end
  end

  // input register, the head of the buffer
  logic [63:0] head_data;
  logic        head_valid;
  logic [2:0]  head_beat;
  logic        head_first;
  logic        head_sym;
  logic        head_slot;
  logic [3:0]  head_sym_index;
  logic        head_bank;
  logic [3:0]  head_group;
  logic        head_active;
  logic        head_start;

  logic [1:0] head_pointer;

  // pointers run 0 to 2, so their fourth code selects entry 0
  assign head_pointer = (read_pointer == 2'd3) ? 2'd0 : read_pointer;

  assign head_valid = count != 2'd0;
  assign head_data = entry_data[head_pointer];
  assign head_beat = entry_beat[head_pointer];
  assign head_first = entry_first[head_pointer];
  assign head_sym = entry_sym[head_pointer];
  assign head_slot = entry_slot[head_pointer];
  assign head_sym_index = entry_sym_index[head_pointer];
  assign head_bank = entry_bank[head_pointer];
  assign head_group = entry_group[head_pointer];
  assign head_active = entry_active[head_pointer];
  assign head_start = head_valid & head_first;

  // The admission terms are worked out for the beat that will be at the head
  // next cycle: the head itself while a beat 0 waits there, else the beat
  // behind it, which may still be in the port register.
  logic        use_head;
  logic        use_second;
  logic        candidate_valid;
  logic        candidate_first;
  logic        candidate_sym;
  logic [3:0]  candidate_sym_index;
  logic        candidate_bank;
  logic [3:0]  candidate_group;
  logic        candidate_active;
  logic [15:0] candidate_mask;
  logic        candidate_need;
  logic        candidate_in_active;
  logic        candidate_in_shadow;
  logic        candidate_ready;

  assign use_head = head_start;
  assign use_second = ~head_start & (count >= 2'd2);

  always_comb begin
    if (use_head) begin
      candidate_valid = 1'b1;
      candidate_first = 1'b1;
      candidate_sym = head_sym;
      candidate_sym_index = head_sym_index;
      candidate_bank = head_bank;
      candidate_group = head_group;
      candidate_active = head_active;
      candidate_mask = arrival_beam_mask;
    end else if (use_second) begin
      candidate_valid = 1'b1;
      candidate_first = entry_first[second_pointer];
      candidate_sym = entry_sym[second_pointer];
      candidate_sym_index = entry_sym_index[second_pointer];
      candidate_bank = entry_bank[second_pointer];
      candidate_group = entry_group[second_pointer];
      candidate_active = entry_active[second_pointer];
      candidate_mask = arrival_beam_mask;
    end else begin
      candidate_valid = port_write;
      candidate_first = port_first;
      candidate_sym = port_sym_start;
      candidate_sym_index = tag_sym_index;
      candidate_bank = tag_bank;
      candidate_group = tag_group;
      candidate_active = tag_active;
      candidate_mask = port_sym_start ? cfg_tile_mask : arrival_beam_mask;
    end
  end

  assign candidate_need = candidate_active & (candidate_mask != 16'd0);
  assign candidate_in_active = holds(candidate_bank, candidate_group, candidate_mask,
                                     active_valid, active_bank, active_group, active_mask);
  assign candidate_in_shadow = holds(candidate_bank, candidate_group, candidate_mask,
                                     shadow_valid, shadow_bank, shadow_group, shadow_mask)
                             & shadow_complete;
  assign candidate_ready = candidate_valid
                         & candidate_first
                         & (~candidate_need | candidate_in_active | candidate_in_shadow)
                         & cfg_valid
                         & cfg_run;

  logic        ready_q;
  logic        swap_q;
  logic [15:0] enable_q;
  logic        take;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      swap_q <= 1'b0;
      enable_q <= 16'd0;
    end else begin
      ready_q <= candidate_ready & ~(use_head & take);
      swap_q <= candidate_need & ~candidate_in_active;
      enable_q <= candidate_active ? candidate_mask : 16'd0;
    end
  end

  // The grant is decided at the east end from adm_sym and adm_sym_index and
  // comes back as adm_take. Those ports and a copy of the ready register have
  // no other load, so they can be placed beside the chain and the loop
  // crosses the die once.
  logic request_valid;
  logic request_sym;
  logic [3:0] request_sym_index;
  logic request_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_sym <= 1'b0;
      request_sym_index <= 4'd0;
      request_ready <= 1'b0;
    end else begin
      request_valid <= candidate_valid & candidate_first & ~(use_head & take);
      request_sym <= candidate_sym;
      request_sym_index <= candidate_sym_index;
      request_ready <= candidate_ready & ~(use_head & take);
    end
  end

  // admission
  assign take = adm_grant & ready_q;
  assign pop = head_valid & (~head_first | take);

  assign adm_valid = request_valid;
  assign adm_sym = request_sym;
  assign adm_sym_index = request_sym_index;
  assign adm_take = adm_grant & request_ready;

  // the admitted subcarrier
  logic [15:0] departure_enable;
  logic        departure_bank;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      departure_enable <= 16'd0;
      departure_bank <= 1'b0;
    end else if (take) begin
      departure_enable <= enable_q;
      if (head_slot) begin
        departure_bank <= head_bank;
      end
    end
  end

  assign swap_fire = take & swap_q;
  assign swap_bank = head_bank;
  assign swap_group = head_group;
  assign swap_mask = enable_q;

  // to the spine
  logic [15:0] head_enable;

  assign head_enable = head_first ? enable_q : departure_enable;

  assign beat_valid = pop;
  assign beat_index = head_beat;
  assign beat_swap = swap_fire;
  assign beat_data = head_data;
  assign beat_load = head_valid;
  assign beat_data_load = head_valid & (head_first ? ready_q : 1'b1) & (head_enable != 16'd0);
  assign beat_enable = pop ? head_enable[NUM_TILES-1:0] : '0;

  // Weights wanted next: the group of the subcarrier in arrival until it is
  // active, then the next active group of its symbol, then the first active
  // group of the next symbol from the bank in use. Both stages are registered
  // because a late answer only delays the loader.
  logic [15:0] above_current;
  logic [15:0] later_groups;
  logic [15:0] next_symbol_groups;
  logic        predict_current;
  logic        predict_in_symbol;
  logic        predict_next_symbol;
  logic        predict_bank;
  logic [3:0]  predict_group;
  logic [15:0] predict_mask;
  logic        predict_next_bank;
  logic [3:0]  predict_in_group;
  logic [3:0]  predict_next_group;
  logic [15:0] predict_next_mask;
  logic        current_in_active;

  assign above_current = 16'hFFFE << arrival_group;
  assign later_groups = arrival_present & arrival_group_mask & above_current;
  assign next_symbol_groups = cfg_present & cfg_group_mask;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      predict_current <= 1'b0;
      predict_in_symbol <= 1'b0;
      predict_next_symbol <= 1'b0;
      predict_bank <= 1'b0;
      predict_group <= 4'd0;
      predict_mask <= 16'd0;
      predict_in_group <= 4'd0;
      predict_next_bank <= 1'b0;
      predict_next_group <= 4'd0;
      predict_next_mask <= 16'd0;
    end else begin
      predict_current <= arrival_synced & arrival_keep & arrival_active & (arrival_beam_mask != 16'd0);
      predict_in_symbol <= arrival_synced & ~arrival_over & (later_groups != 16'd0) & (arrival_beam_mask != 16'd0);
      predict_next_symbol <= (next_symbol_groups != 16'd0) & (cfg_tile_mask != 16'd0);
      predict_bank <= arrival_bank;
      predict_group <= arrival_group;
      predict_mask <= arrival_beam_mask;
      predict_in_group <= lowest_set(later_groups);
      predict_next_bank <= arrival_synced ? arrival_bank : cfg_next_bank;
      predict_next_group <= lowest_set(next_symbol_groups);
      predict_next_mask <= cfg_tile_mask;
    end
  end

  assign current_in_active = holds(predict_bank, predict_group, predict_mask,
                                   active_valid, active_bank, active_group, active_mask);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      want_valid <= 1'b0;
      want_bank <= 1'b0;
      want_group <= 4'd0;
      want_mask <= 16'd0;
    end else if (predict_current & ~current_in_active) begin
      want_valid <= cfg_valid;
      want_bank <= predict_bank;
      want_group <= predict_group;
      want_mask <= predict_mask;
    end else if (predict_in_symbol) begin
      want_valid <= cfg_valid;
      want_bank <= predict_bank;
      want_group <= predict_in_group;
      want_mask <= predict_mask;
    end else begin
      want_valid <= cfg_valid & predict_next_symbol;
      want_bank <= predict_next_bank;
      want_group <= predict_next_group;
      want_mask <= predict_next_mask;
    end
  end

  // status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      st_framing <= 1'b0;
    end else begin
      st_framing <= port_valid & (port_marker_error | port_drop_long);
    end
  end

  assign st_bank_in_use = departure_bank;

endmodule
