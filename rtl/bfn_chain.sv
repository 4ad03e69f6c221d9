// Chain links, alignment buffer and collection
//
// Upstream words are stored in the alignment buffer by subcarrier. Each local
// subcarrier is paired at admission with a buffered upstream subcarrier of the
// same symbol index and position, or with zero, and reserves its downstream
// credits. The tiles' results then meet the paired upstream words in the
// saturating add, one beam pair per cycle, and leave through the downstream
// port registers.
//
// A chain head (cfg_chain_head) adds zero to every subcarrier. Its upstream
// link still comes up if the other end is online, and every word that arrives
// is dropped and its credit returned, so a neighbour that sends anyway never
// stalls.

module bfn_chain #(
  parameter int NUM_TILES = 16
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    up_valid,
  input  logic                    up_sym,
  input  logic [3:0]              up_sym_index,
  input  logic [127:0]            up_data,
  output logic                    up_credit,
  input  logic                    up_tx_online,
  output logic                    up_rx_online,

  output logic                    dn_valid,
  output logic                    dn_sym,
  output logic [3:0]              dn_sym_index,
  output logic [127:0]            dn_data,
  input  logic                    dn_credit,
  input  logic                    dn_rx_online,
  output logic                    dn_tx_online,

  input  logic                    cfg_chain_head,

  input  logic                    adm_valid,
  input  logic                    adm_sym,
  input  logic [3:0]              adm_sym_index,
  output logic                    adm_grant,
  input  logic                    adm_take,

  input  logic                    col_start,
  input  logic [NUM_TILES-1:0]    col_beam_en,
  input  logic [NUM_TILES*64-1:0] res_data,

  output logic                    st_slip,
  output logic                    st_up_link_up,
  output logic                    st_dn_link_up
);

  localparam int NUM_PAIRS = (NUM_TILES + 1) / 2;

  // With an odd word count a subcarrier takes NUM_PAIRS + 1 slots of 1024.
  localparam int DEPTH = (NUM_PAIRS % 2 == 1) ? (1024 / (NUM_PAIRS + 1)) * NUM_PAIRS : 1024;

  localparam int LINK_HOLDOFF = 256;

  logic online;

  bfn_link_holdoff #(
    .HOLDOFF (LINK_HOLDOFF)
  ) u_holdoff (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .online   (online)
  );

  // upstream link
  logic         up_link_up;
  logic         synced;
  logic         write_valid;
  logic [9:0]   write_slot;
  logic [127:0] write_data;
  logic         mark_push;
  logic [9:0]   mark_slot;
  logic [3:0]   mark_index;
  logic         sub_done;
  logic         marker_error;
  logic         head_mode;
  logic         free_discard;
  logic [1:0]   free_reads;

  // local input running since the core reset
  logic running;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (adm_take) begin
      running <= 1'b1;
    end
  end

  bfn_link_rx #(
    .NUM_PAIRS (NUM_PAIRS),
    .DEPTH     (DEPTH)
  ) u_link_rx (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .up_valid     (up_valid),
    .up_sym       (up_sym),
    .up_sym_index (up_sym_index),
    .up_data      (up_data),
    .up_credit    (up_credit),
    .up_tx_online (up_tx_online),
    .up_rx_online (up_rx_online),
    .online       (online),
    .head_mode    (head_mode),
    .running      (running),
    .free_discard (free_discard),
    .free_reads   (free_reads),
    .link_up      (up_link_up),
    .synced       (synced),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .mark_push    (mark_push),
    .mark_slot    (mark_slot),
    .mark_index   (mark_index),
    .sub_done     (sub_done),
    .marker_error (marker_error)
  );

  // alignment buffer
  logic                 read_phase;
  logic [3:0]           read_enable;
  logic [3:0][7:0]      read_row;
  logic [3:0][127:0]    read_data;

  bfn_align_buffer u_align_buffer (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_data  (write_data),
    .read_phase  (read_phase),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data)
  );

  // downstream link
  logic dn_link_up;
  logic send_ok;
  logic grant_ok;

  bfn_link_tx #(
    .NUM_PAIRS (NUM_PAIRS),
    .DEPTH     (DEPTH)
  ) u_link_tx (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .dn_credit    (dn_credit),
    .dn_rx_online (dn_rx_online),
    .dn_tx_online (dn_tx_online),
    .online       (online),
    .take         (adm_take),
    .link_up      (dn_link_up),
    .send_ok      (send_ok),
    .grant_ok     (grant_ok)
  );

  // pairing and admission
  logic       commit_pair;
  logic [9:0] commit_base;

  bfn_align_pairing #(
    .NUM_PAIRS (NUM_PAIRS)
  ) u_pairing (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_up        (up_link_up),
    .synced         (synced),
    .mark_push      (mark_push),
    .mark_slot      (mark_slot),
    .mark_index     (mark_index),
    .sub_done       (sub_done),
    .marker_error   (marker_error),
    .cfg_chain_head (cfg_chain_head),
    .adm_valid      (adm_valid),
    .adm_sym        (adm_sym),
    .adm_sym_index  (adm_sym_index),
    .adm_grant      (adm_grant),
    .adm_take       (adm_take),
    .grant_ok       (grant_ok),
    .head_mode      (head_mode),
    .commit_pair    (commit_pair),
    .commit_base    (commit_base),
    .free_discard   (free_discard),
    .st_slip        (st_slip)
  );

  // collection
  bfn_collect #(
    .NUM_TILES (NUM_TILES)
  ) u_collect (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .col_start    (col_start),
    .col_beam_en  (col_beam_en),
    .res_data     (res_data),
    .take         (adm_take),
    .take_pair    (commit_pair),
    .take_base    (commit_base),
    .take_sym     (adm_sym),
    .take_index   (adm_sym_index),
    .take_send    (send_ok),
    .up_link_up   (up_link_up),
    .dn_link_up   (dn_link_up),
    .read_phase   (read_phase),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data),
    .free_reads   (free_reads),
    .dn_valid     (dn_valid),
    .dn_sym       (dn_sym),
    .dn_sym_index (dn_sym_index),
    .dn_data      (dn_data)
  );

  assign st_up_link_up = up_link_up;
  assign st_dn_link_up = dn_link_up;

endmodule
