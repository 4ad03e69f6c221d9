// Shared state of the testbench: symbol plans, configuration and weight models, reference arithmetic
package bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_TILES = 16;
  localparam int MAX_PAIRS = 8;
  localparam int GROUP_SUBCARRIERS = 216;
  localparam int MAX_SYMBOLS = 512;
  localparam int SETTLE_CYCLES = 100;
  localparam int LATENCY_LIMIT = 24;
  localparam int LINK_ROUND_TRIP = 192;
  localparam int LINK_HOLDOFF = 256;
  // the core reset synchronizer and the online register add a few cycles to the holdoff
  localparam int HOLDOFF_SLACK = 6;

  // data styles
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_SMALL = 1;
  localparam int STYLE_EXTREME = 2;
  localparam int STYLE_VECTOR = 3;
  localparam int STYLE_RAILS = 4;
  localparam int STYLE_ZERO = 5;

  // register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_BEAM_MASK = 16'h0004;
  localparam logic [15:0] ADDR_GROUP_MASK = 16'h0008;
  localparam logic [15:0] ADDR_SYMBOL_LEN = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_PARAM = 16'h0014;
  localparam logic [15:0] ADDR_WEIGHTS = 16'h8000;

  // AHB response expectations
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // sizes found at run time
  int num_tiles = 16;
  int num_pairs = 8;
  int up_depth_max = 1024;
  longint unsigned data_seed = 64'h1234_5678;

  // run bookkeeping
  int errors = 0;
  longint cycle = 0;
  bit trace = 1'b0;
  realtime period_ns = 0.889;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("[cycle %0d] ERROR %s", cycle, message);
    end
  endfunction

  // configuration as held by the core
  typedef struct packed {
    logic chain_head;
    logic run;
    logic next_bank;
    logic [15:0] beam_mask;
    logic [15:0] group_mask;
    logic [11:0] symbol_len;
  } config_t;

  function automatic config_t reset_config();
    config_t c;
    c.chain_head = 1'b0;
    c.run = 1'b0;
    c.next_bank = 1'b0;
    c.beam_mask = 16'hFFFF;
    c.group_mask = 16'hFFFF;
    c.symbol_len = 12'd3456;
    return c;
  endfunction

  // register file as the fabric side holds it, and the copy the datapath uses
  config_t fabric_cfg = reset_config();
  config_t core_cfg = reset_config();
  // a write caught by a fabric reset may or may not have reached the core
  config_t core_cfg_alt = reset_config();
  int core_amb = -1;
  int amb_count = 0;
  int amb_resolution[16];

  // local symbols, in the order the antenna source plays them
  typedef struct {
    int index;
    bit slot;
    int length;
    int style;
    int gap_after;
    bit recorded;
    config_t cfg;
    config_t cfg_alt;
    int amb;
    int bank;
    int epoch;
    bit up_either;
    bit up_zero;
    bit unchecked;
    bit no_sym_marker;
    // a run that knows the outcome: -1 as the pairing model decides, 0 zero, 1 paired
    int expect_up;
    longint start_cycle;
    longint first_done_cycle;
  } local_symbol_t;

  // upstream symbols, one for each local symbol
  typedef struct {
    int index;
    int length;
    bit mark;
    int style;
    int start_epoch;
    longint start_cycle;
  } upstream_symbol_t;

  local_symbol_t loc[MAX_SYMBOLS];
  upstream_symbol_t ups[MAX_SYMBOLS];
  int loc_count = 0;
  int ups_count = 0;
  int plan_index = 0;

  // weights as written over AHB, per bank, group, tile and antenna
  logic [31:0] weight[2][16][16][16];
  bit weight_known[2][16][16];

  // vectors read from the reference model's case files
  logic [63:0] vector_beat[$];
  logic [1:0] vector_flags[$];
  logic [127:0] vector_up_data[$];
  logic [4:0] vector_up_flags[$];
  logic [127:0] vector_dn_data[$];
  logic [4:0] vector_dn_flags[$];
  int vector_base[MAX_SYMBOLS];
  bit raw_mode = 1'b0;

  // upstream link as the DUT sees it; after each link-up the receiver keeps words from a slot start on
  int up_epoch = 0;
  bit up_link = 1'b0;
  bit up_synced = 1'b0;
  // cycle at which the receiver found its slot start in each link-up, -1 before
  longint epoch_sync_cycle[256];
  longint up_link_change = 0;
  int in_progress = -1;
  int current_bank = 0;
  bit discard_until_slot = 1'b1;
  // the receiver keeps nothing before the restart's first subcarrier is admitted
  bit rx_running = 1'b0;
  longint rx_running_cycle = -1;

  // antenna source progress, used to pace the upstream node
  int local_position = 0;
  int source_symbol = 0;
  // cycles in which the DUT held off a presented beat; the upstream node keeps to real time meanwhile
  longint local_stall_cycles = 0;
  int max_drift = 64;

  function automatic longint upstream_allowance(int lead);
    longint drift;
    drift = local_stall_cycles / 8;
    return longint'(local_position) + longint'(lead) + ((drift > max_drift) ? longint'(max_drift) : drift);
  endfunction

  // scoreboard queue: local subcarriers whose last beat was accepted
  typedef struct {
    int g;
    int k;
    longint last_beat_cycle;
  } entry_t;
  entry_t expected[$];

  // AHB commands
  typedef struct {
    logic [15:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [1:0] trans;
    logic [2:0] burst;
    bit other;
    int expect_resp;
    int id;
  } ahb_command_t;

  // every variable starts from a known value, also when a simulator fills them at random
  function automatic void clear_state();
    errors = 0;
    cycle = 0;
    fabric_cfg = reset_config();
    core_cfg = reset_config();
    core_cfg_alt = reset_config();
    core_amb = -1;
    amb_count = 0;
    for (int i = 0; i < 16; i++) begin
      amb_resolution[i] = -1;
    end
    loc_count = 0;
    ups_count = 0;
    plan_index = 0;
    for (int b = 0; b < 2; b++) begin
      for (int grp = 0; grp < 16; grp++) begin
        for (int t = 0; t < 16; t++) begin
          weight_known[b][grp][t] = 1'b0;
        end
      end
    end
    vector_beat.delete();
    vector_flags.delete();
    vector_up_data.delete();
    vector_up_flags.delete();
    vector_dn_data.delete();
    vector_dn_flags.delete();
    raw_mode = 1'b0;
    up_epoch = 0;
    up_link = 1'b0;
    up_synced = 1'b0;
    for (int i = 0; i < 256; i++) begin
      epoch_sync_cycle[i] = -1;
    end
    up_link_change = 0;
    saturated_high = 0;
    saturated_low = 0;
    in_progress = -1;
    current_bank = 0;
    discard_until_slot = 1'b1;
    rx_running = 1'b0;
    rx_running_cycle = -1;
    local_position = 0;
    source_symbol = 0;
    local_stall_cycles = 0;
    max_drift = 64;
    expected.delete();
  endfunction

  // splitmix64
  function automatic longint unsigned mix64(longint unsigned z);
    z = z + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned hash(int tag, int a, int b, int c);
    longint unsigned key;
    key = data_seed ^ (longint'(tag) << 56) ^ (longint'(a) << 32) ^ (longint'(b) << 12) ^ longint'(c);
    return mix64(mix64(key));
  endfunction

  // one 16-bit I or Q value in a given style
  function automatic logic [15:0] styled16(int style, longint unsigned h);
    int offset;
    case (style)
      STYLE_SMALL: begin
        offset = int'(h % 9) - 4;
        return 16'(offset);
      end
      STYLE_EXTREME: return h[7] ? 16'h8000 : 16'h7FFF;
      STYLE_ZERO: return 16'h0000;
      default: return h[15:0];
    endcase
  endfunction

  function automatic logic [31:0] styled_sample(int style, longint unsigned h);
    return {styled16(style, h >> 32), styled16(style, h)};
  endfunction

  // beat of antenna samples: antenna 2*beat in [31:0], 2*beat+1 in [63:32]
  function automatic logic [63:0] antenna_beat(int g, int k, int beat);
    longint unsigned h0;
    longint unsigned h1;
    if (loc[g].style == STYLE_VECTOR) begin
      return vector_beat[vector_base[g] + 8 * k + beat];
    end
    h0 = hash(1, g, k, 2 * beat);
    h1 = hash(1, g, k, 2 * beat + 1);
    return {styled_sample(loc[g].style, h1), styled_sample(loc[g].style, h0)};
  endfunction

  function automatic logic [31:0] weight_value(int style, int bank, int group, int tile, int antenna);
    return styled_sample(style, hash(2, bank * 16 + group, tile, antenna));
  endfunction

  // one 32-bit upstream component
  function automatic logic [31:0] upstream_component(int style, longint unsigned h);
    case (style)
      STYLE_ZERO: return 32'h0;
      STYLE_RAILS: return h[40] ? (32'h7FFF_FFFF - 32'(h[19:0])) : (32'h8000_0000 + 32'(h[19:0]));
      default: begin
        case (h[63:61])
          3'd0: return 32'h7FFF_FFFF - 32'(h[19:0]);
          3'd1: return 32'h8000_0000 + 32'(h[19:0]);
          3'd2: return 32'(signed'(h[25:0]));
          default: return h[31:0];
        endcase
      end
    endcase
  endfunction

  // upstream word of symbol g, subcarrier k, beam pair p; a beam past the last tile carries zero
  function automatic logic [127:0] upstream_word(int g, int k, int p);
    logic [127:0] word;
    for (int c = 0; c < 4; c++) begin
      word[32 * c +: 32] = upstream_component(ups[g].style, hash(3, g, k, 4 * p + c));
    end
    return word;
  endfunction

  int saturated_high = 0;
  int saturated_low = 0;

  function automatic logic [31:0] saturate32(longint value);
    if (value > longint'(32'sh7FFF_FFFF)) begin
      saturated_high++;
      return 32'h7FFF_FFFF;
    end
    if (value < -longint'(64'sh8000_0000)) begin
      saturated_low++;
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // rounded beam sum of tile t for local subcarrier (g, k), I in [31:0], Q in [63:32]
  function automatic logic [63:0] beam_sum(int g, int k, int t, int bank);
    int group;
    longint acc_i;
    longint acc_q;
    longint xi;
    longint xq;
    longint wi;
    longint wq;
    longint beam_i;
    longint beam_q;
    logic [63:0] beat_data;
    logic [31:0] w;
    group = k / GROUP_SUBCARRIERS;
    if (!weight_known[bank][group][t]) begin
      fail($sformatf("bench: weights of bank %0d group %0d tile %0d were never written", bank, group, t));
    end
    acc_i = 0;
    acc_q = 0;
    for (int beat = 0; beat < 8; beat++) begin
      beat_data = antenna_beat(g, k, beat);
      for (int half = 0; half < 2; half++) begin
        xi = longint'($signed(beat_data[32 * half +: 16]));
        xq = longint'($signed(beat_data[32 * half + 16 +: 16]));
        w = weight[bank][group][t][2 * beat + half];
        wi = longint'($signed(w[15:0]));
        wq = longint'($signed(w[31:16]));
        acc_i += xi * wi - xq * wq;
        acc_q += xi * wq + xq * wi;
      end
    end
    beam_i = (acc_i + 32) >>> 6;
    beam_q = (acc_q + 32) >>> 6;
    return {beam_q[31:0], beam_i[31:0]};
  endfunction

  // expected downstream word p of local subcarrier (g, k)
  function automatic logic [127:0] expected_word(int g, int k, int p, config_t cfg, int bank, bit paired);
    logic [127:0] word;
    logic [127:0] up;
    logic [63:0] beam;
    int t;
    int group;
    group = k / GROUP_SUBCARRIERS;
    up = (paired && !cfg.chain_head) ? upstream_word(g, k, p) : '0;
    for (int half = 0; half < 2; half++) begin
      t = 2 * p + half;
      beam = '0;
      if (t < num_tiles && cfg.beam_mask[t] && cfg.group_mask[group]) begin
        beam = beam_sum(g, k, t, bank);
      end
      word[64 * half +: 32] = saturate32(longint'($signed(beam[31:0])) + longint'($signed(up[64 * half +: 32])));
      word[64 * half + 32 +: 32] = saturate32(longint'($signed(beam[63:32])) + longint'($signed(up[64 * half + 32 +: 32])));
    end
    return word;
  endfunction

  // plan one local symbol and the upstream symbol that carries its partial sums
  function automatic int plan_symbol(bit slot, int length, int style, int up_style, int gap_after);
    int g;
    g = loc_count;
    if (slot) begin
      plan_index = 0;
    end
    loc[g].index = plan_index;
    loc[g].slot = slot;
    loc[g].length = length;
    loc[g].style = style;
    loc[g].gap_after = gap_after;
    loc[g].recorded = 1'b0;
    loc[g].amb = -1;
    loc[g].bank = 0;
    loc[g].epoch = -1;
    loc[g].up_either = 1'b0;
    loc[g].up_zero = 1'b0;
    loc[g].unchecked = 1'b0;
    loc[g].no_sym_marker = 1'b0;
    loc[g].expect_up = -1;
    loc[g].start_cycle = -1;
    loc[g].first_done_cycle = -1;
    ups[g].index = plan_index;
    ups[g].length = length;
    ups[g].mark = 1'b1;
    ups[g].style = up_style;
    ups[g].start_epoch = -1;
    ups[g].start_cycle = -1;
    plan_index = (plan_index + 1) % 16;
    loc_count = g + 1;
    ups_count = g + 1;
    return g;
  endfunction

  // a beat with ant_sym was accepted: the DUT keeps the symbol unless it waits for a slot start
  function automatic void local_symbol_started(int g);
    if (discard_until_slot && !loc[g].slot) begin
      loc[g].recorded = 1'b0;
      return;
    end
    discard_until_slot = 1'b0;
    if (!rx_running) begin
      rx_running = 1'b1;
      rx_running_cycle = cycle;
    end
    loc[g].recorded = 1'b1;
    loc[g].cfg = core_cfg;
    loc[g].cfg_alt = core_cfg_alt;
    loc[g].amb = core_amb;
    if (loc[g].slot) begin
      current_bank = int'(core_cfg.next_bank);
    end
    loc[g].bank = current_bank;
    loc[g].epoch = up_epoch;
    loc[g].start_cycle = cycle;
    // the DUT adds zero while its upstream link is down; near a change either may happen
    loc[g].up_zero = !up_link;
    loc[g].up_either = cycle - up_link_change < 6;
    in_progress = g;
  endfunction

  function automatic int effective_symbol_len(config_t c);
    return (c.symbol_len == 0 || c.symbol_len > 3456) ? 3456 : int'(c.symbol_len);
  endfunction

  // a subcarrier past SYMBOL_LEN is taken in and dropped
  function automatic void local_subcarrier_done(int g, int k);
    entry_t e;
    if (k == 0) begin
      loc[g].first_done_cycle = cycle;
    end
    if (!loc[g].recorded || k >= effective_symbol_len(loc[g].cfg)) begin
      if (k == loc[g].length - 1 && in_progress == g) begin
        in_progress = -1;
      end
      return;
    end
    e.g = g;
    e.k = k;
    e.last_beat_cycle = cycle;
    expected.push_back(e);
    if (k == loc[g].length - 1 && in_progress == g) begin
      in_progress = -1;
    end
  endfunction

  // the DUT's view of the upstream link changed
  function automatic void up_link_changed(bit now_up);
    up_epoch++;
    up_link = now_up;
    up_synced = 1'b0;
    up_link_change = cycle;
    // a symbol started while the link was down gets zero throughout
    if (in_progress >= 0 && !now_up) begin
      loc[in_progress].up_either = 1'b1;
    end
  endfunction

  // core reset: everything in flight is lost and the next slot start restarts the stream
  function automatic void core_reset_asserted();
    expected.delete();
    if (in_progress >= 0) begin
      loc[in_progress].recorded = 1'b0;
    end
    in_progress = -1;
    discard_until_slot = 1'b1;
    rx_running = 1'b0;
    rx_running_cycle = -1;
    core_cfg = fabric_cfg;
    core_cfg_alt = fabric_cfg;
    core_amb = -1;
  endfunction

  // an AHB register write that got OKAY
  function automatic void register_written(logic [15:0] addr, logic [31:0] data);
    case (addr)
      ADDR_CTRL: begin
        fabric_cfg.chain_head = data[0];
        fabric_cfg.run = data[1];
        fabric_cfg.next_bank = data[2];
      end
      ADDR_BEAM_MASK: fabric_cfg.beam_mask = data[15:0];
      ADDR_GROUP_MASK: fabric_cfg.group_mask = data[15:0];
      ADDR_SYMBOL_LEN: fabric_cfg.symbol_len = data[11:0];
      default: return;
    endcase
    // every register write sends the whole register file across
    core_cfg = fabric_cfg;
    core_cfg_alt = fabric_cfg;
    core_amb = -1;
  endfunction

  function automatic logic [31:0] beam_mask_readback(logic [15:0] mask);
    logic [31:0] value;
    value = '0;
    for (int t = 0; t < 16; t++) begin
      value[t] = mask[t] && (t < num_tiles);
    end
    return value;
  endfunction

  function automatic logic [15:0] weight_address(int bank, int group, int tile, int antenna);
    return ADDR_WEIGHTS | 16'(bank << 14) | 16'(group << 10) | 16'(tile << 6) | 16'(antenna << 2);
  endfunction
endpackage
