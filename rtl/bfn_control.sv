// Control block: AHB-Lite registers on fabric_clk and their crossings to core_clk
//
// The slave and register file run on fabric_clk. Configuration snapshots and
// weight rows cross to core_clk by toggle handshakes with held data, and status
// comes back as synchronized toggles and levels. Each domain has its own reset
// synchronizer and sees the other's reset through a two-flop synchronizer.

module bfn_control #(
  parameter int NUM_TILES = 16
) (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         core_reset_n,
  output logic         cfg_valid,
  output logic         cfg_chain_head,
  output logic         cfg_run,
  output logic         cfg_next_bank,
  output logic [15:0]  cfg_beam_mask,
  output logic [15:0]  cfg_group_mask,
  output logic [11:0]  cfg_symbol_len,
  output logic         wrow_valid,
  output logic [9:0]   wrow_row,
  output logic [255:0] wrow_data,
  input  logic         wrow_done,
  input  logic         st_slip,
  input  logic         st_framing,
  input  logic         st_up_link_up,
  input  logic         st_dn_link_up,
  input  logic         st_bank_in_use
);

  localparam int CONFIG_WIDTH = 47;
  localparam logic [15:0] BEAM_MASK_RESET = 16'((17'd1 << NUM_TILES) - 17'd1);
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {12'd3456, 16'hFFFF, BEAM_MASK_RESET, 3'b000};

  // resets
  logic fabric_reset_n;
  logic fabric_logic_reset_n;
  logic core_logic_reset_n;
  logic fabric_reset_in_core_n;
  logic core_in_reset;

  // slave to register file and row sender
  logic [5:0]  register_select;
  logic        register_write;
  logic        weight_write;
  logic [2:0]  weight_offset;
  logic [9:0]  weight_row;
  logic        row_busy;

  // register fields
  logic        chain_head;
  logic        run;
  logic        next_bank;
  logic [15:0] beam_mask;
  logic [15:0] group_mask;
  logic [11:0] symbol_len;
  logic        config_write;

  // crossings
  logic                    config_request;
  logic                    config_acknowledge;
  logic [CONFIG_WIDTH-1:0] config_held;
  logic [CONFIG_WIDTH-1:0] core_config;
  logic                    row_request;
  logic                    row_acknowledge;
  logic [9:0]              held_row;
  logic [255:0]            held_data;
  logic                    slip_toggle;
  logic                    framing_toggle;
  logic                    core_up_link_up;
  logic                    core_dn_link_up;
  logic                    core_bank_in_use;

  // status in the fabric domain
  logic slip_event;
  logic framing_event;
  logic up_link_up;
  logic dn_link_up;
  logic bank_in_use;

  ctl_resets u_resets (
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_reset_n         (fabric_reset_n),
    .fabric_logic_reset_n   (fabric_logic_reset_n),
    .core_reset_n           (core_reset_n),
    .core_logic_reset_n     (core_logic_reset_n),
    .fabric_reset_in_core_n (fabric_reset_in_core_n),
    .core_in_reset          (core_in_reset)
  );

  // fabric domain
  bfn_ahb_slave u_ahb_slave (
    .fabric_clk      (fabric_clk),
    .fabric_reset_n  (fabric_reset_n),
    .logic_reset_n   (fabric_logic_reset_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .core_in_reset   (core_in_reset),
    .row_busy        (row_busy),
    .register_select (register_select),
    .register_write  (register_write),
    .weight_write    (weight_write),
    .weight_offset   (weight_offset),
    .weight_row      (weight_row)
  );

  ctl_register_file #(
    .NUM_TILES (NUM_TILES)
  ) u_registers (
    .fabric_clk      (fabric_clk),
    .logic_reset_n   (fabric_logic_reset_n),
    .scan_en         (scan_en),
    .register_select (register_select),
    .register_write  (register_write),
    .write_data      (ahb_hwdata),
    .read_data       (ahb_hrdata),
    .slip_event      (slip_event),
    .framing_event   (framing_event),
    .core_in_reset   (core_in_reset),
    .up_link_up      (up_link_up),
    .dn_link_up      (dn_link_up),
    .bank_in_use     (bank_in_use),
    .chain_head      (chain_head),
    .run             (run),
    .next_bank       (next_bank),
    .beam_mask       (beam_mask),
    .group_mask      (group_mask),
    .symbol_len      (symbol_len),
    .config_write    (config_write)
  );

  ctl_config_sender #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_sender (
    .fabric_clk    (fabric_clk),
    .logic_reset_n (fabric_logic_reset_n),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset),
    .config_write  (config_write),
    .config_word   ({symbol_len, group_mask, beam_mask, next_bank, run, chain_head}),
    .request       (config_request),
    .held_word     (config_held),
    .acknowledge   (config_acknowledge)
  );

  ctl_row_sender u_row_sender (
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_reset_n),
    .scan_en        (scan_en),
    .core_in_reset  (core_in_reset),
    .weight_write   (weight_write),
    .weight_offset  (weight_offset),
    .weight_row     (weight_row),
    .write_data     (ahb_hwdata),
    .row_busy       (row_busy),
    .request        (row_request),
    .held_row       (held_row),
    .held_data      (held_data),
    .acknowledge    (row_acknowledge)
  );

  ctl_status_receiver u_status_receiver (
    .fabric_clk       (fabric_clk),
    .slip_toggle      (slip_toggle),
    .framing_toggle   (framing_toggle),
    .core_up_link_up  (core_up_link_up),
    .core_dn_link_up  (core_dn_link_up),
    .core_bank_in_use (core_bank_in_use),
    .slip_event       (slip_event),
    .framing_event    (framing_event),
    .up_link_up       (up_link_up),
    .dn_link_up       (dn_link_up),
    .bank_in_use      (bank_in_use)
  );

  // core domain
  ctl_config_receiver #(
    .WIDTH      (CONFIG_WIDTH),
    .RESET_WORD (CONFIG_RESET)
  ) u_config_receiver (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .logic_reset_n (core_logic_reset_n),
    .scan_en      (scan_en),
    .request      (config_request),
    .held_word    (config_held),
    .acknowledge  (config_acknowledge),
    .config_word  (core_config),
    .config_valid (cfg_valid)
  );

  assign cfg_chain_head = core_config[0];
  assign cfg_run = core_config[1];
  assign cfg_next_bank = core_config[2];
  assign cfg_beam_mask = core_config[18:3];
  assign cfg_group_mask = core_config[34:19];
  assign cfg_symbol_len = core_config[46:35];

  ctl_row_receiver u_row_receiver (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .logic_reset_n (core_logic_reset_n),
    .scan_en      (scan_en),
    .request      (row_request),
    .held_row     (held_row),
    .held_data    (held_data),
    .acknowledge  (row_acknowledge),
    .wrow_valid   (wrow_valid),
    .wrow_row     (wrow_row),
    .wrow_data    (wrow_data),
    .wrow_done    (wrow_done)
  );

  ctl_status_sender u_status_sender (
    .core_clk               (core_clk),
    .logic_reset_n          (core_logic_reset_n),
    .fabric_reset_in_core_n (fabric_reset_in_core_n),
    .st_slip                (st_slip),
    .st_framing             (st_framing),
    .st_up_link_up          (st_up_link_up),
    .st_dn_link_up          (st_dn_link_up),
    .st_bank_in_use         (st_bank_in_use),
    .slip_toggle            (slip_toggle),
    .framing_toggle         (framing_toggle),
    .up_link_up             (core_up_link_up),
    .dn_link_up             (core_dn_link_up),
    .bank_in_use            (core_bank_in_use)
  );

endmodule
