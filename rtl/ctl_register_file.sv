// Register file of the control block on fabric_clk
//
// CTRL, BEAM_MASK, GROUP_MASK and SYMBOL_LEN hold the configuration that is
// sent to the core, and a write to any of them asks for a new snapshot. STATUS
// keeps the sticky slip and framing bits, cleared by writing ones, beside the
// levels synchronized from the core. PARAM is constant.

module ctl_register_file #(
  parameter int NUM_TILES = 16
) (
  input  logic        fabric_clk,
  input  logic        logic_reset_n,
  input  logic        scan_en,
  input  logic [5:0]  register_select,
  input  logic        register_write,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        slip_event,
  input  logic        framing_event,
  input  logic        core_in_reset,
  input  logic        up_link_up,
  input  logic        dn_link_up,
  input  logic        bank_in_use,
  output logic        chain_head,
  output logic        run,
  output logic        next_bank,
  output logic [15:0] beam_mask,
  output logic [15:0] group_mask,
  output logic [11:0] symbol_len,
  output logic        config_write
);

  localparam int CTRL = 0;
  localparam int BEAM_MASK = 1;
  localparam int GROUP_MASK = 2;
  localparam int SYMBOL_LEN = 3;
  localparam int STATUS = 4;
  localparam int PARAM = 5;

  localparam logic [11:0] SYMBOL_LEN_RESET = 12'd3456;
  localparam logic [4:0] PARAM_TILES = 5'(NUM_TILES);
  localparam logic [7:0] PARAM_WORDS = 8'((NUM_TILES + 1) / 2);

  logic [5:0]  write_select;
  logic [NUM_TILES-1:0] beam_enable;
  logic        ctrl_clk;
  logic        beam_mask_clk;
  logic        group_mask_clk;
  logic        symbol_len_clk;
  logic        slip;
  logic        framing;
  logic [31:0] ctrl_word;
  logic [31:0] beam_mask_word;
  logic [31:0] group_mask_word;
  logic [31:0] symbol_len_word;
  logic [31:0] status_word;
  logic [31:0] param_word;

  assign write_select = register_select & {6{register_write}};
  assign config_write = |write_select[SYMBOL_LEN:CTRL];

  // CTRL
  bfn_clock_gate u_ctrl_gate (
    .clk       (fabric_clk),
    .rst_n     (logic_reset_n),
    .enable    (write_select[CTRL]),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!logic_reset_n) begin
      chain_head <= 1'b0;
      run <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      chain_head <= write_data[0];
      run <= write_data[1];
      next_bank <= write_data[2];
    end
  end

  // BEAM_MASK, bits of absent tiles stay zero
  bfn_clock_gate u_beam_mask_gate (
    .clk       (fabric_clk),
    .rst_n     (logic_reset_n),
    .enable    (write_select[BEAM_MASK]),
    .scan_en   (scan_en),
    .gated_clk (beam_mask_clk)
  );

  always_ff @(posedge beam_mask_clk) begin
    if (!logic_reset_n) begin
      beam_enable <= '1;
    end else begin
      beam_enable <= write_data[NUM_TILES-1:0];
    end
  end

  assign beam_mask = 16'(beam_enable);

  // GROUP_MASK
  bfn_clock_gate u_group_mask_gate (
    .clk       (fabric_clk),
    .rst_n     (logic_reset_n),
    .enable    (write_select[GROUP_MASK]),
    .scan_en   (scan_en),
    .gated_clk (group_mask_clk)
  );

  always_ff @(posedge group_mask_clk) begin
    if (!logic_reset_n) begin
      group_mask <= 16'hFFFF;
    end else begin
      group_mask <= write_data[15:0];
    end
  end

  // SYMBOL_LEN
  bfn_clock_gate u_symbol_len_gate (
    .clk       (fabric_clk),
    .rst_n     (logic_reset_n),
    .enable    (write_select[SYMBOL_LEN]),
    .scan_en   (scan_en),
    .gated_clk (symbol_len_clk)
  );

  always_ff @(posedge symbol_len_clk) begin
    if (!logic_reset_n) begin
      symbol_len <= SYMBOL_LEN_RESET;
    end else begin
      symbol_len <= write_data[11:0];
    end
  end

  // STATUS sticky bits, an event wins over a clear in the same cycle
  always_ff @(posedge fabric_clk) begin
    if (!logic_reset_n) begin
      slip <= 1'b0;
      framing <= 1'b0;
    end else begin
      slip <= slip_event | (slip & ~(write_select[STATUS] & write_data[0]));
      framing <= framing_event | (framing & ~(write_select[STATUS] & write_data[5]));
    end
  end

  // read data
  assign ctrl_word = {29'd0, next_bank, run, chain_head};
  assign beam_mask_word = {16'd0, beam_mask};
  assign group_mask_word = {16'd0, group_mask};
  assign symbol_len_word = {20'd0, symbol_len};
  assign status_word = {26'd0, framing, bank_in_use, dn_link_up, up_link_up, core_in_reset, slip};
  assign param_word = {16'd0, PARAM_WORDS, 3'd0, PARAM_TILES};

  assign read_data = ({32{register_select[CTRL]}} & ctrl_word)
                   | ({32{register_select[BEAM_MASK]}} & beam_mask_word)
                   | ({32{register_select[GROUP_MASK]}} & group_mask_word)
                   | ({32{register_select[SYMBOL_LEN]}} & symbol_len_word)
                   | ({32{register_select[STATUS]}} & status_word)
                   | ({32{register_select[PARAM]}} & param_word);

endmodule
