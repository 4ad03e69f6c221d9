// rumonge-bfn, uplink beam-domain reduction node

module rumonge_bfn #(
  parameter int NUM_TILES = 16
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 ant_valid,
  output logic                 ant_ready,
  input  logic [63:0]          ant_data,
  input  logic                 ant_sym,
  input  logic                 ant_slot,

  input  logic                 up_valid,
  input  logic                 up_sym,
  input  logic [3:0]           up_sym_index,
  input  logic [127:0]         up_data,
  output logic                 up_credit,
  input  logic                 up_tx_online,
  output logic                 up_rx_online,

  output logic                 dn_valid,
  output logic                 dn_sym,
  output logic [3:0]           dn_sym_index,
  output logic [127:0]         dn_data,
  input  logic                 dn_credit,
  input  logic                 dn_rx_online,
  output logic                 dn_tx_online,

  input  logic                 fabric_clk,
  input  logic                 fabric_rst_n,
  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  input  logic                 scan_en,
  input  logic [NUM_TILES+5:0] scan_in,
  output logic [NUM_TILES+5:0] scan_out
);

  // core reset and configuration
  logic         core_reset_n;
  logic         west_reset_n;
  logic         east_reset_n;
  logic         cfg_valid;
  logic         cfg_chain_head;
  logic         cfg_run;
  logic         cfg_next_bank;
  logic [15:0]  cfg_beam_mask;
  logic [15:0]  cfg_group_mask;
  logic [11:0]  cfg_symbol_len;

  // weight rows from AHB-Lite
  logic         wrow_valid;
  logic [9:0]   wrow_row;
  logic [255:0] wrow_data;
  logic         wrow_done;

  // status
  logic         st_slip;
  logic         st_framing;
  logic         st_up_link_up;
  logic         st_dn_link_up;
  logic         st_bank_in_use;

  // admission
  logic         adm_valid;
  logic         adm_sym;
  logic [3:0]   adm_sym_index;
  logic         adm_grant;
  logic         adm_take;

  // weight tags
  logic         active_valid;
  logic         active_bank;
  logic [3:0]   active_group;
  logic [15:0]  active_mask;
  logic         shadow_valid;
  logic         shadow_complete;
  logic         shadow_bank;
  logic [3:0]   shadow_group;
  logic [15:0]  shadow_mask;
  logic         want_valid;
  logic         want_bank;
  logic [3:0]   want_group;
  logic [15:0]  want_mask;
  logic         swap_fire;
  logic         swap_bank;
  logic [3:0]   swap_group;
  logic [15:0]  swap_mask;

  // weight store reads
  logic         read_enable;
  logic [9:0]   read_row;
  logic [255:0] read_data;

  // beats and weight beats to the spine
  logic                 beat_valid;
  logic [2:0]           beat_index;
  logic                 beat_swap;
  logic [63:0]          beat_data;
  logic                 beat_load;
  logic                 beat_data_load;
  logic [NUM_TILES-1:0] beat_enable;
  logic                 wt_beat_valid;
  logic [3:0]           wt_beat_tile;
  logic [2:0]           wt_beat_index;
  logic [63:0]          wt_beat_data;

  // tile ports
  logic [NUM_TILES-1:0]    tile_rst_n;
  logic [NUM_TILES-1:0]    bc_valid;
  logic [NUM_TILES*3-1:0]  bc_beat;
  logic [NUM_TILES*64-1:0] bc_data;
  logic [NUM_TILES-1:0]    bc_swap;
  logic [NUM_TILES-1:0]    bc_enable_next;
  logic [NUM_TILES-1:0]    wt_valid;
  logic [NUM_TILES*3-1:0]  wt_index;
  logic [NUM_TILES*64-1:0] wt_data;
  logic [NUM_TILES*64-1:0] res_data;

  // collection
  logic                 col_start;
  logic [NUM_TILES-1:0] col_beam_en;

  bfn_control #(
    .NUM_TILES (NUM_TILES)
  ) u_control (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .core_reset_n   (core_reset_n),
    .cfg_valid      (cfg_valid),
    .cfg_chain_head (cfg_chain_head),
    .cfg_run        (cfg_run),
    .cfg_next_bank  (cfg_next_bank),
    .cfg_beam_mask  (cfg_beam_mask),
    .cfg_group_mask (cfg_group_mask),
    .cfg_symbol_len (cfg_symbol_len),
    .wrow_valid     (wrow_valid),
    .wrow_row       (wrow_row),
    .wrow_data      (wrow_data),
    .wrow_done      (wrow_done),
    .st_slip        (st_slip),
    .st_framing     (st_framing),
    .st_up_link_up  (st_up_link_up),
    .st_dn_link_up  (st_dn_link_up),
    .st_bank_in_use (st_bank_in_use)
  );

  // The reset gates the handshake outputs at both die edges, so each end
  // takes it from a synchronizer of its own beside its pins. The two may
  // release one cycle apart; nothing moves in the first cycles after a
  // reset, because the configuration is sent across again first.
  bfn_reset_sync u_west_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (west_reset_n)
  );

  bfn_reset_sync u_east_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (east_reset_n)
  );

  bfn_sequencer #(
    .NUM_TILES (NUM_TILES)
  ) u_seq (
    .core_clk        (core_clk),
    .rst_n           (west_reset_n),
    .scan_en         (scan_en),
    .ant_valid       (ant_valid),
    .ant_ready       (ant_ready),
    .ant_data        (ant_data),
    .ant_sym         (ant_sym),
    .ant_slot        (ant_slot),
    .cfg_valid       (cfg_valid),
    .cfg_run         (cfg_run),
    .cfg_next_bank   (cfg_next_bank),
    .cfg_beam_mask   (cfg_beam_mask),
    .cfg_group_mask  (cfg_group_mask),
    .cfg_symbol_len  (cfg_symbol_len),
    .adm_valid       (adm_valid),
    .adm_sym         (adm_sym),
    .adm_sym_index   (adm_sym_index),
    .adm_grant       (adm_grant),
    .adm_take        (adm_take),
    .active_valid    (active_valid),
    .active_bank     (active_bank),
    .active_group    (active_group),
    .active_mask     (active_mask),
    .shadow_valid    (shadow_valid),
    .shadow_complete (shadow_complete),
    .shadow_bank     (shadow_bank),
    .shadow_group    (shadow_group),
    .shadow_mask     (shadow_mask),
    .want_valid      (want_valid),
    .want_bank       (want_bank),
    .want_group      (want_group),
    .want_mask       (want_mask),
    .swap_fire       (swap_fire),
    .swap_bank       (swap_bank),
    .swap_group      (swap_group),
    .swap_mask       (swap_mask),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_swap       (beat_swap),
    .beat_data       (beat_data),
    .beat_load       (beat_load),
    .beat_data_load  (beat_data_load),
    .beat_enable     (beat_enable),
    .st_framing      (st_framing),
    .st_bank_in_use  (st_bank_in_use)
  );

  bfn_weight_loader u_loader (
    .core_clk        (core_clk),
    .rst_n           (west_reset_n),
    .want_valid      (want_valid),
    .want_bank       (want_bank),
    .want_group      (want_group),
    .want_mask       (want_mask),
    .swap_fire       (swap_fire),
    .swap_bank       (swap_bank),
    .swap_group      (swap_group),
    .swap_mask       (swap_mask),
    .write_done      (wrow_done),
    .write_set       (wrow_row[9:5]),
    .active_valid    (active_valid),
    .active_bank     (active_bank),
    .active_group    (active_group),
    .active_mask     (active_mask),
    .shadow_valid    (shadow_valid),
    .shadow_complete (shadow_complete),
    .shadow_bank     (shadow_bank),
    .shadow_group    (shadow_group),
    .shadow_mask     (shadow_mask),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_data       (read_data),
    .wt_beat_valid   (wt_beat_valid),
    .wt_beat_tile    (wt_beat_tile),
    .wt_beat_index   (wt_beat_index),
    .wt_beat_data    (wt_beat_data)
  );

  bfn_weight_store u_wstore (
    .core_clk    (core_clk),
    .rst_n       (west_reset_n),
    .scan_en     (scan_en),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data),
    .wrow_valid  (wrow_valid),
    .wrow_row    (wrow_row),
    .wrow_data   (wrow_data),
    .wrow_done   (wrow_done)
  );

  bfn_broadcast #(
    .NUM_TILES (NUM_TILES)
  ) u_bcast (
    .core_clk       (core_clk),
    .rst_n          (west_reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_swap      (beat_swap),
    .beat_data      (beat_data),
    .beat_load      (beat_load),
    .beat_data_load (beat_data_load),
    .beat_enable    (beat_enable),
    .wt_beat_valid  (wt_beat_valid),
    .wt_beat_tile   (wt_beat_tile),
    .wt_beat_index  (wt_beat_index),
    .wt_beat_data   (wt_beat_data),
    .tile_rst_n     (tile_rst_n),
    .bc_valid       (bc_valid),
    .bc_beat        (bc_beat),
    .bc_data        (bc_data),
    .bc_swap        (bc_swap),
    .bc_enable_next (bc_enable_next),
    .wt_valid       (wt_valid),
    .wt_index       (wt_index),
    .wt_data        (wt_data),
    .col_start      (col_start),
    .col_beam_en    (col_beam_en)
  );

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    beam_tile u_tile (
      .core_clk       (core_clk),
      .rst_n          (tile_rst_n[tile]),
      .bc_valid       (bc_valid[tile]),
      .bc_beat        (bc_beat[3 * tile +: 3]),
      .bc_data        (bc_data[64 * tile +: 64]),
      .bc_swap        (bc_swap[tile]),
      .bc_enable_next (bc_enable_next[tile]),
      .wt_valid       (wt_valid[tile]),
      .wt_index       (wt_index[3 * tile +: 3]),
      .wt_data        (wt_data[64 * tile +: 64]),
      .res_valid      (),
      .res_data       (res_data[64 * tile +: 64]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[tile]),
      .scan_out       (scan_out[tile])
    );
  end

  bfn_chain #(
    .NUM_TILES (NUM_TILES)
  ) u_chain (
    .core_clk       (core_clk),
    .rst_n          (east_reset_n),
    .scan_en        (scan_en),
    .up_valid       (up_valid),
    .up_sym         (up_sym),
    .up_sym_index   (up_sym_index),
    .up_data        (up_data),
    .up_credit      (up_credit),
    .up_tx_online   (up_tx_online),
    .up_rx_online   (up_rx_online),
    .dn_valid       (dn_valid),
    .dn_sym         (dn_sym),
    .dn_sym_index   (dn_sym_index),
    .dn_data        (dn_data),
    .dn_credit      (dn_credit),
    .dn_rx_online   (dn_rx_online),
    .dn_tx_online   (dn_tx_online),
    .cfg_chain_head (cfg_chain_head),
    .adm_valid      (adm_valid),
    .adm_sym        (adm_sym),
    .adm_sym_index  (adm_sym_index),
    .adm_grant      (adm_grant),
    .adm_take       (adm_take),
    .col_start      (col_start),
    .col_beam_en    (col_beam_en),
    .res_data       (res_data),
    .st_slip        (st_slip),
    .st_up_link_up  (st_up_link_up),
    .st_dn_link_up  (st_dn_link_up)
  );

  // the top's own chains are stitched in layout
  assign scan_out[NUM_TILES+5:NUM_TILES] = '0;

endmodule
