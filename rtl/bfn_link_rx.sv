// Upstream link, receiving end
//
// The port registers take every cycle. While the link is up, words are counted
// into subcarriers of NUM_PAIRS words and handed to the alignment buffer at
// consecutive slots, with one slot skipped after an odd count so that every
// subcarrier starts on a double word. After link-up, and in chain-head mode,
// words are dropped until the first word of a subcarrier carries up_sym, of
// any index, once the local input runs. Freed and dropped words are returned
// as credits, one pulse per cycle, and the link-up cycle loads the whole depth.

module bfn_link_rx #(
  parameter int NUM_PAIRS = 8,
  parameter int DEPTH = 1024
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         up_valid,
  input  logic         up_sym,
  input  logic [3:0]   up_sym_index,
  input  logic [127:0] up_data,
  output logic         up_credit,
  input  logic         up_tx_online,
  output logic         up_rx_online,

  input  logic         online,
  input  logic         head_mode,
  input  logic         running,
  input  logic         free_discard,
  input  logic [1:0]   free_reads,

  output logic         link_up,
  output logic         synced,
  output logic         write_valid,
  output logic [9:0]   write_slot,
  output logic [127:0] write_data,
  output logic         mark_push,
  output logic [9:0]   mark_slot,
  output logic [3:0]   mark_index,
  output logic         sub_done,
  output logic         marker_error
);

  localparam int POS_WIDTH = $clog2(NUM_PAIRS);
  localparam logic [9:0] LAST_STEP = (NUM_PAIRS % 2 == 1) ? 10'd2 : 10'd1;

  // port registers
  logic         valid_q;
  logic         sym_q;
  logic [3:0]   sym_index_q;
  logic [127:0] data_q;
  logic         tx_online_q;
  logic         rx_online_q;
  logic         credit_q;

  always_ff @(posedge core_clk) begin
    data_q <= up_data;
    sym_index_q <= up_sym_index;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sym_q <= 1'b0;
      tx_online_q <= 1'b0;
      rx_online_q <= 1'b0;
    end else begin
      valid_q <= up_valid;
      sym_q <= up_sym;
      tx_online_q <= up_tx_online;
      rx_online_q <= online;
    end
  end

  assign up_rx_online = rx_online_q & rst_n;
  assign up_credit = credit_q & rst_n;

  // link state
  logic link_q;
  logic link_rise;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_q <= 1'b0;
      link_up <= 1'b0;
    end else begin
      link_q <= tx_online_q & rx_online_q;
      link_up <= link_q;
    end
  end

  assign link_rise = link_q & ~link_up;

  // subcarrier framing
  logic [POS_WIDTH-1:0] position;
  logic [9:0]           slot;
  logic                 first;
  logic                 last;
  logic                 sync_point;
  logic                 accept;
  logic                 drop;

  assign first = (position == '0);
  assign last = (position == POS_WIDTH'(NUM_PAIRS - 1));
  // Nothing is kept before the local input has admitted its first subcarrier
  // after a core reset, so that no stale upstream symbols wait in the buffer.
  assign sync_point = sym_q & running;
  assign accept = valid_q & link_up & (~first | (~head_mode & (synced | sync_point)));
  assign drop = valid_q & link_up & ~accept;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !link_up) begin
      position <= '0;
      slot <= '0;
    end else if (accept) begin
      position <= last ? '0 : position + 1'b1;
      slot <= slot + (last ? LAST_STEP : 10'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || !link_up || head_mode) begin
      synced <= 1'b0;
    end else if (accept & first & sync_point) begin
      synced <= 1'b1;
    end
  end

  assign write_valid = accept;
  assign write_slot = slot;
  assign write_data = data_q;

  assign mark_push = accept & first & sym_q;
  assign mark_slot = slot;
  assign mark_index = sym_index_q;

  assign sub_done = accept & last;

  // A marker inside a subcarrier is ignored, and the word is kept.
  assign marker_error = accept & ~first & sym_q;

  // credit return
  logic [10:0] owed;
  logic [10:0] owed_base;
  logic [10:0] freed;
  logic        pulse;

  assign owed_base = link_rise ? 11'(DEPTH) : owed;
  assign freed = 11'(drop) + 11'(free_reads) + (free_discard ? 11'(NUM_PAIRS) : 11'd0);
  assign pulse = link_up & (owed != 11'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n || !link_q) begin
      owed <= 11'd0;
      credit_q <= 1'b0;
    end else begin
      owed <= owed_base + freed - 11'(pulse);
      credit_q <= pulse;
    end
  end

endmodule
