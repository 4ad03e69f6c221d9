// Pairing of local subcarriers with buffered upstream subcarriers
//
// We keep the count of complete upstream subcarriers, the slot of the oldest
// one (the head) and a queue of the slots and indexes of upstream symbol
// starts, so the head's symbol start flag and index are known at any time.
// Each cycle the decision is worked out for every local subcarrier that can
// come next (a symbol start with any index, or one more subcarrier of the
// last admitted symbol) and registered, so adm_grant is only a select by
// adm_sym and adm_sym_index. A head that the waiting subcarrier must discard
// is dropped one per cycle, and its words are returned as credits.
//
// A discard frees slots behind a paired subcarrier whose words may not be
// read yet. That is safe because the next local subcarrier waits at least
// until col_start of the paired one, which is read from col_start+3 on, one
// word per cycle, while the freed credits reach the sender one per cycle from
// the cycle after the discard, and its words take two more cycles to arrive.

module bfn_align_pairing #(
  parameter int NUM_PAIRS = 8
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       link_up,
  input  logic       synced,
  input  logic       mark_push,
  input  logic [9:0] mark_slot,
  input  logic [3:0] mark_index,
  input  logic       sub_done,
  input  logic       marker_error,

  input  logic       cfg_chain_head,
  input  logic       adm_valid,
  input  logic       adm_sym,
  input  logic [3:0] adm_sym_index,
  output logic       adm_grant,
  input  logic       adm_take,
  input  logic       grant_ok,

  output logic       head_mode,
  output logic       commit_pair,
  output logic [9:0] commit_base,
  output logic       free_discard,
  output logic       st_slip
);

  localparam logic [9:0] STEP = 10'((NUM_PAIRS % 2 == 1) ? NUM_PAIRS + 1 : NUM_PAIRS);
  localparam int MARKS = 8;

  // buffered upstream subcarriers
  logic [9:0] head_slot;
  logic [7:0] complete_count;
  logic [3:0] current_index;
  logic       skip;
  logic       complete;

  assign complete = (complete_count != 8'd0);

  // symbol start queue
  logic [MARKS-1:0][9:0] mark_slots;
  logic [MARKS-1:0][3:0] mark_indexes;
  logic [2:0]            mark_read;
  logic [2:0]            mark_write;
  logic [3:0]            mark_count;
  logic                  mark_full;
  logic                  mark_store;
  logic                  mark_overflow;
  logic                  head_start;
  logic [3:0]            head_index;
  logic                  consume;

  assign mark_full = (mark_count == 4'(MARKS));
  assign mark_store = mark_push & ~mark_full;
  assign mark_overflow = mark_push & mark_full;
  assign head_start = (mark_count != 4'd0) & (mark_slots[mark_read] == head_slot);
  assign head_index = head_start ? mark_indexes[mark_read] : current_index;

  for (genvar entry = 0; entry < MARKS; entry++) begin : g_mark
    logic store;
    logic entry_clk;

    assign store = mark_store & (mark_write == 3'(entry));

    bfn_clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (store),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [9:0] stored_slot;
    logic [3:0] stored_index;

    always_ff @(posedge entry_clk) begin
      stored_slot <= mark_slot;
      stored_index <= mark_index;
    end

    assign mark_slots[entry] = stored_slot;
    assign mark_indexes[entry] = stored_index;
  end

  // decisions for every candidate
  logic [3:0]  last_index;
  logic [15:0] sym_done;
  logic [15:0] sym_pair;
  logic        sym_normal;
  logic        cont_done;
  logic        cont_pair;
  logic        cont_normal;

  for (genvar index = 0; index < 16; index++) begin : g_sym_rule
    bfn_pairing_rule u_rule (
      .local_sym   (1'b1),
      .local_index (4'(index)),
      .chain_head  (cfg_chain_head),
      .link_up     (link_up),
      .synced      (synced),
      .complete    (complete),
      .skip        (skip),
      .head_start  (head_start),
      .head_index  (head_index),
      .normal      (),
      .done        (sym_done[index]),
      .pair        (sym_pair[index]),
      .discard     (),
      .set_skip    ()
    );
  end

  bfn_pairing_rule u_cont_rule (
    .local_sym   (1'b0),
    .local_index (last_index),
    .chain_head  (head_mode),
    .link_up     (link_up),
    .synced      (synced),
    .complete    (complete),
    .skip        (skip),
    .head_start  (head_start),
    .head_index  (head_index),
    .normal      (cont_normal),
    .done        (cont_done),
    .pair        (cont_pair),
    .discard     (),
    .set_skip    ()
  );

  assign sym_normal = link_up & ~cfg_chain_head & synced;

  // the waiting subcarrier, as seen one cycle ago
  logic       waiting_valid;
  logic       waiting_sym;
  logic [3:0] waiting_index;
  logic       taken;
  logic       waiting_discard;
  logic       waiting_set_skip;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      waiting_sym <= 1'b0;
      waiting_index <= 4'd0;
      taken <= 1'b0;
    end else begin
      waiting_valid <= adm_valid;
      waiting_sym <= adm_sym;
      waiting_index <= adm_sym_index;
      taken <= adm_take;
    end
  end

  bfn_pairing_rule u_waiting_rule (
    .local_sym   (waiting_sym),
    .local_index (waiting_index),
    .chain_head  (waiting_sym ? cfg_chain_head : head_mode),
    .link_up     (link_up),
    .synced      (synced),
    .complete    (complete),
    .skip        (skip),
    .head_start  (head_start),
    .head_index  (head_index),
    .normal      (),
    .done        (),
    .pair        (),
    .discard     (waiting_discard),
    .set_skip    (waiting_set_skip)
  );

  // discards
  logic local_discard;
  logic background_discard;
  logic discard;

  assign local_discard = waiting_valid & ~taken & waiting_discard;

  // In chain-head mode, and while not synced, a complete subcarrier has no
  // local partner and is dropped at once. That covers the rest of one that
  // was open when chain-head mode began. So is one inside a skipped symbol.
  assign background_discard = link_up & complete & (head_mode | ~synced | (skip & ~head_start));
  assign discard = local_discard | background_discard;
  assign free_discard = discard;

  // registered decisions and the grant
  logic [15:0] sym_done_q;
  logic [15:0] sym_pair_q;
  logic        sym_normal_q;
  logic        cont_done_q;
  logic        cont_pair_q;
  logic        cont_normal_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sym_done_q <= 16'd0;
      sym_pair_q <= 16'd0;
      sym_normal_q <= 1'b0;
      cont_done_q <= 1'b0;
      cont_pair_q <= 1'b0;
      cont_normal_q <= 1'b0;
    end else begin
      sym_done_q <= sym_done;
      sym_pair_q <= sym_pair;
      sym_normal_q <= sym_normal;
      cont_done_q <= cont_done;
      cont_pair_q <= cont_pair;
      cont_normal_q <= cont_normal;
    end
  end

  logic chosen_pair;
  logic chosen_normal;

  assign adm_grant = (adm_sym ? sym_done_q[adm_sym_index] : cont_done_q) & grant_ok;
  assign chosen_pair = adm_sym ? sym_pair_q[adm_sym_index] : cont_pair_q;
  assign chosen_normal = adm_sym ? sym_normal_q : cont_normal_q;

  // admission
  logic slip_zero;

  assign commit_pair = adm_take & chosen_pair & link_up;
  assign commit_base = head_slot;
  assign slip_zero = adm_take & ~chosen_pair & chosen_normal;
  assign consume = commit_pair | discard;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_mode <= 1'b0;
      last_index <= 4'd0;
    end else if (adm_take) begin
      if (adm_sym) begin
        head_mode <= cfg_chain_head;
      end
      last_index <= adm_sym_index;
    end
  end

  // buffer state, cleared while the link is down
  always_ff @(posedge core_clk) begin
    if (!rst_n || !link_up) begin
      head_slot <= 10'd0;
      current_index <= 4'd0;
      skip <= 1'b0;
    end else if (consume) begin
      head_slot <= head_slot + STEP;
      if (head_start) begin
        current_index <= head_index;
      end
      if (local_discard & waiting_set_skip) begin
        skip <= 1'b1;
      end else if (head_start) begin
        skip <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || !link_up) begin
      complete_count <= 8'd0;
    end else begin
      complete_count <= complete_count + 8'(sub_done) - 8'(consume);
    end
  end

  logic mark_pop;

  assign mark_pop = consume & head_start;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !link_up) begin
      mark_read <= 3'd0;
      mark_write <= 3'd0;
      mark_count <= 4'd0;
    end else begin
      if (mark_store) begin
        mark_write <= mark_write + 1'b1;
      end
      if (mark_pop) begin
        mark_read <= mark_read + 1'b1;
      end
      mark_count <= mark_count + 4'(mark_store) - 4'(mark_pop);
    end
  end

  // status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      st_slip <= 1'b0;
    end else begin
      st_slip <= local_discard | slip_zero | marker_error | mark_overflow;
    end
  end

endmodule
