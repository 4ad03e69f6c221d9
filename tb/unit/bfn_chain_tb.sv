// Unit testbench of the chain unit (links, alignment buffer, collection)
//
// Bench models of the upstream sender, the downstream receiver and the local
// sequencer with its tiles drive the unit. The expected downstream words come
// from a reference of the receiver and the pairing rules that follows the run
// as it goes: the receiver keeps nothing until the first local admission after
// a reset, then keeps words from the first upstream symbol start of any index,
// and each local subcarrier, at its admission, gets zero while the receiver is
// not synchronized, or else discards older upstream subcarriers, adds zero or
// pairs. Every word is checked at its exact cycle, col_start + 8 + pair. Runs
// are chosen with +test=NAME, and NUM_TILES is set at build time.

`timescale 1ns/1ps

module bfn_chain_tb;

  parameter int NUM_TILES = 16;

  localparam int NUM_PAIRS = (NUM_TILES + 1) / 2;
  localparam int DEPTH = (NUM_PAIRS % 2 == 1) ? (1024 / (NUM_PAIRS + 1)) * NUM_PAIRS : 1024;
  localparam int HOLDOFF = 256;
  localparam int LATENCY = 8;
  localparam int SUBCARRIER_CYCLES = 8;
  localparam int RESET_CYCLES = 40;

  typedef struct {
    bit         sym;
    bit [3:0]   index;
    bit [127:0] data;
  } word_t;

  class upstream_subcarrier;
    bit         sym;
    bit [3:0]   index;
    bit [127:0] words[NUM_PAIRS];
    int         count;
  endclass

  class local_subcarrier;
    bit                 sym;
    bit [3:0]           index;
    bit                 chain_head;
    bit [NUM_TILES-1:0] mask;
    bit [63:0]          results[NUM_TILES];
    int                 stretch;
    int                 gap;
    int                 due;
    // how its words are checked: 0 exact, 1 upstream counted as zero, 2 not at all
    int                 check;
    // 0 the words must arrive, 1 they may arrive, 2 they must not arrive
    int                 delivery;
    // cycles from the first offer to admission
    int                 waited;
    // the reference pairing gave it an upstream partner
    bit                 paired;
  endclass

  // A word keeps both sums, since the check of its subcarrier can still
  // change after admission, when a run marks the subcarriers around an event.
  typedef struct {
    bit [127:0] data;
    bit [127:0] data_alone;
    bit         sym;
    bit [3:0]   index;
    int         local_number;
    bit         seen;
  } expect_t;

  // clock and cycle count
  logic core_clk = 1'b0;
  int   cycle = 0;

  always #0.4445 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // unit under test
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    up_valid = 1'b0;
  logic                    up_sym = 1'b0;
  logic [3:0]              up_sym_index = '0;
  logic [127:0]            up_data = '0;
  logic                    up_credit;
  logic                    up_tx_online = 1'b0;
  logic                    up_rx_online;
  logic                    dn_valid;
  logic                    dn_sym;
  logic [3:0]              dn_sym_index;
  logic [127:0]            dn_data;
  logic                    dn_credit = 1'b0;
  logic                    dn_rx_online = 1'b0;
  logic                    dn_tx_online;
  logic                    cfg_chain_head = 1'b0;
  logic                    adm_valid = 1'b0;
  logic                    adm_sym = 1'b0;
  logic [3:0]              adm_sym_index = '0;
  logic                    adm_grant;
  logic                    adm_take;
  logic                    col_start = 1'b0;
  logic [NUM_TILES-1:0]    col_beam_en = '0;
  logic [NUM_TILES*64-1:0] res_data = '0;
  logic                    st_slip;
  logic                    st_up_link_up;
  logic                    st_dn_link_up;

  bfn_chain #(
    .NUM_TILES (NUM_TILES)
  ) dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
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

  int errors = 0;
  bit verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
  endfunction

  // arithmetic

  function automatic bit [31:0] saturate_add(bit [31:0] a, bit [31:0] b);
    longint sum;
    sum = longint'($signed(a)) + longint'($signed(b));
    if (sum > 64'sh7fffffff) begin
      return 32'h7fffffff;
    end
    if (sum < -64'sh80000000) begin
      return 32'h80000000;
    end
    return sum[31:0];
  endfunction

  function automatic bit [127:0] add_words(bit [127:0] beams, bit [127:0] upstream);
    bit [127:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[32*lane +: 32] = saturate_add(beams[32*lane +: 32], upstream[32*lane +: 32]);
    end
    return result;
  endfunction

  function automatic bit [127:0] beam_pair(local_subcarrier item, int pair);
    bit [127:0] word;
    word = '0;
    for (int half = 0; half < 2; half++) begin
      int beam;
      beam = 2 * pair + half;
      if (beam < NUM_TILES && item.mask[beam]) begin
        word[64*half +: 64] = item.results[beam];
      end
    end
    return word;
  endfunction

  // value pools: ordinary sums, or values at and near both rails
  bit rails = 1'b0;

  function automatic bit [31:0] random_lane(bit is_upstream);
    int pick;
    if (rails) begin
      pick = $urandom_range(0, 5);
      case (pick)
        0: return 32'h7fffffff;
        1: return 32'h80000000;
        2: return 32'h7fffffff - 32'($urandom_range(0, 1000));
        3: return 32'h80000000 + 32'($urandom_range(0, 1000));
        4: return 32'h40000000 + 32'($urandom_range(0, 1000));
        default: return is_upstream ? 32'hc0000000 : 32'h3fffffff;
      endcase
    end
    return $urandom();
  endfunction

  function automatic bit [127:0] random_word();
    return {random_lane(1), random_lane(1), random_lane(1), random_lane(1)};
  endfunction

  // plans

  word_t           up_words[$];
  local_subcarrier locals[$];

  // Upstream words of one symbol of `length` subcarriers; `marker` 0 leaves
  // up_sym off its first word, `stray` puts a marker on word 2 of its
  // second subcarrier.
  task automatic add_upstream_symbol(int length, bit [3:0] index, bit marker = 1'b1, bit stray = 1'b0);
    word_t word;
    for (int subcarrier = 0; subcarrier < length; subcarrier++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        word.sym = (subcarrier == 0 && pair == 0 && marker) || (stray && subcarrier == 1 && pair == 2);
        word.index = (subcarrier == 0 && pair == 0) ? index : (stray ? index + 4'd5 : 4'd0);
        word.data = random_word();
        up_words.push_back(word);
      end
    end
  endtask

  bit random_pacing = 1'b1;

  task automatic add_local_symbol(int length, bit [3:0] index, bit chain_head = 1'b0);
    bit [NUM_TILES-1:0] mask;
    mask = NUM_TILES'({$urandom(), $urandom()});
    if ($urandom_range(0, 3) == 0) begin
      mask = '1;
    end
    for (int subcarrier = 0; subcarrier < length; subcarrier++) begin
      local_subcarrier item;
      item = new();
      item.sym = (subcarrier == 0);
      item.index = index;
      item.chain_head = chain_head;
      item.mask = mask;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        item.results[tile] = {random_lane(0), random_lane(0)};
      end
      item.stretch = random_pacing ? (($urandom_range(0, 7) == 0) ? $urandom_range(1, 6) : 0) : 0;
      item.gap = random_pacing ? (($urandom_range(0, 5) == 0) ? $urandom_range(1, 9) : 0) : 0;
      item.due = 0;
      item.check = 0;
      item.delivery = 0;
      item.waited = 0;
      locals.push_back(item);
    end
  endtask

  // Both sides of one symbol, alike
  task automatic add_symbol(int length, bit [3:0] index);
    add_upstream_symbol(length, index);
    add_local_symbol(length, index);
  endtask

  // reference receiver and pairing

  upstream_subcarrier model_up[$];
  upstream_subcarrier model_open;
  bit                 model_slip = 1'b0;
  bit                 model_link = 1'b0;
  bit                 model_running = 1'b0;
  bit                 model_synced = 1'b0;
  int                 model_sync_cycle = 0;
  bit                 model_skip = 1'b0;
  bit                 model_head_mode = 1'b0;
  bit [3:0]           model_held_index = 0;
  word_t              model_last_word;
  int                 model_last_cycle = -10;

  // A link drop, a reset or chain-head mode empties the buffer.
  function automatic void model_clear();
    model_up.delete();
    model_open = null;
    model_synced = 1'b0;
    model_skip = 1'b0;
    model_held_index = 0;
  endfunction

  // A word that the sender drives after the edge of cycle `at`. The receiver
  // registers it at the next edge, and the local admission seen at that edge
  // has already set the running flag.
  function automatic void model_receive(word_t word, int at);
    if (verbose && word.sym) begin
      $display("upstream start of index %0d at %0d, link %0b running %0b synced %0b", word.index, at, model_link, model_running, model_synced);
    end
    if (!model_link || model_head_mode) begin
      return;
    end
    if (!model_synced) begin
      if (!(word.sym && model_running)) begin
        return;
      end
      model_synced = 1'b1;
      model_sync_cycle = at;
    end
    if (model_open == null) begin
      model_open = new();
      if (word.sym) begin
        model_held_index = word.index;
      end
      model_open.sym = word.sym;
      model_open.index = model_held_index;
      model_open.count = 0;
    end else if (word.sym) begin
      model_slip = 1'b1;
    end
    model_open.words[model_open.count] = word.data;
    model_open.count++;
    if (model_open.count == NUM_PAIRS) begin
      model_up.push_back(model_open);
      model_open = null;
    end
  endfunction

  // The first local admission after a reset, seen at the edge of cycle `at`.
  // A word driven one edge earlier is still registered after it.
  function automatic void model_start_running(int at);
    model_running = 1'b1;
    if (model_last_cycle == at - 1) begin
      model_receive(model_last_word, model_last_cycle);
    end
  endfunction

  // While a symbol is skipped, whole subcarriers that do not start a symbol
  // are dropped as they arrive.
  function automatic void model_settle();
    while (model_skip && model_up.size() > 0) begin
      if (model_up[0].sym) begin
        break;
      end
      void'(model_up.pop_front());
    end
  endfunction

  // The partner of a local subcarrier admitted at the edge of cycle `at`, or
  // null for zero. The unit sees a symbol start four edges after the sender
  // drives it, so an admission before that still adds zero without waiting.
  function automatic upstream_subcarrier model_partner(local_subcarrier item, int at);
    upstream_subcarrier head;
    bit [3:0]           distance;
    if (item.chain_head || !model_link || !model_synced || at < model_sync_cycle + 4) begin
      return null;
    end
    forever begin
      model_settle();
      if (model_up.size() == 0) begin
        if (model_skip && !item.sym) begin
          model_slip = 1'b1;
          return null;
        end
        if (model_open != null && model_open.sym) begin
          distance = model_open.index - item.index;
          if (!distance[3] && distance != 0) begin
            model_slip = 1'b1;
            return null;
          end
        end
        fail("a local subcarrier was admitted before the upstream subcarrier that decides it was whole");
        return null;
      end
      head = model_up[0];
      distance = head.index - item.index;
      if (distance[3]) begin
        void'(model_up.pop_front());
        model_slip = 1'b1;
        if (head.sym) begin
          model_skip = 1'b0;
        end
        continue;
      end
      if (distance == 0 && head.sym != item.sym) begin
        void'(model_up.pop_front());
        model_slip = 1'b1;
        model_skip = 1'b1;
        continue;
      end
      if (distance != 0) begin
        model_slip = 1'b1;
        return null;
      end
      void'(model_up.pop_front());
      if (head.sym) begin
        model_skip = 1'b0;
      end
      return head;
    end
  endfunction

  // expected downstream words, by cycle
  expect_t expected[int];
  int      last_expected = -1;

  task automatic expect_words(int number, upstream_subcarrier partner, int start_cycle);
    local_subcarrier item;
    item = locals[number];
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      expect_t entry;
      bit [127:0] upstream;
      upstream = (partner != null) ? partner.words[pair] : 128'd0;
      entry.data = add_words(beam_pair(item, pair), upstream);
      entry.data_alone = beam_pair(item, pair);
      entry.sym = item.sym && pair == 0;
      entry.index = entry.sym ? item.index : 4'd0;
      entry.local_number = number;
      entry.seen = 1'b0;
      if (expected.exists(start_cycle + LATENCY + pair)) begin
        fail("two words expected in one cycle");
      end
      expected[start_cycle + LATENCY + pair] = entry;
      if (start_cycle + LATENCY + pair > last_expected) begin
        last_expected = start_cycle + LATENCY + pair;
      end
    end
  endtask

  // upstream sender

  int  send_start = 0;
  int  send_pacing = 0;   // 0 a node (subcarriers 8 cycles apart), 1 back-to-back, 2 random words, 3 timed
  int  send_next = 0;
  int  send_credits = 0;
  int  send_peak = 0;
  bit  send_rx_seen = 1'b0;
  bit  send_link = 1'b0;
  int  send_position = 0;
  int  send_last_start = -100;
  int  send_base = 0;
  bit  send_drop_while_down = 1'b0;

  // downstream receiver

  int  receive_depth = DEPTH;
  int  receive_free_delay = 4;
  bit  receive_tx_seen = 1'b0;
  bit  receive_link = 1'b0;
  int  receive_owed = 0;
  int  receive_outstanding = 0;
  int  receive_free_at[$];
  int  receive_down_cycle = -1000;
  int  received_words = 0;

  // local sequencer and tiles

  int  local_next = 0;
  int  local_present_from = 0;
  bit  local_ready = 1'b1;
  int  pending_col = -1;
  int  pending_result = -1;
  local_subcarrier col_item;
  local_subcarrier result_item;
  int  local_takes = 0;
  int  local_hold_until = 0;
  int  offered = 0;

  assign adm_take = adm_valid & adm_grant & local_ready;

  int  slip_pulses = 0;
  bit  check_reset_outputs = 1'b0;
  int  reset_release = -1;
  int  first_online = -1;
  int  up_link_rise = -1;

  task automatic reset_local_side();
    adm_valid <= 1'b0;
    col_start <= 1'b0;
    pending_col = -1;
    pending_result = -1;
    local_present_from = cycle + 1;
    for (int key = cycle + 1; key <= last_expected; key++) begin
      if (expected.exists(key)) begin
        expected.delete(key);
      end
    end
  endtask

  always @(posedge core_clk) begin : bench_cycle
    int next;
    next = cycle + 1;

    // outputs of the cycle that ends here
    if (st_slip) begin
      slip_pulses++;
    end
    if (check_reset_outputs && !rst_n) begin
      if (up_credit || dn_valid || up_rx_online || dn_tx_online) begin
        fail("a handshake output is high in reset");
      end
    end
    if (rst_n && up_rx_online && first_online < 0 && reset_release >= 0) begin
      first_online = cycle;
    end

    // downstream receiver
    if (dn_valid) begin
      if (!receive_link && cycle > receive_down_cycle + 4) begin
        fail("word sent while the downstream link is down");
      end
      if (receive_link) begin
        if (receive_outstanding <= 0) begin
          fail("word sent without a credit");
        end
        receive_outstanding--;
        received_words++;
        if (receive_free_delay >= 0) begin
          receive_free_at.push_back(cycle + receive_free_delay);
        end
      end
      if (!expected.exists(cycle)) begin
        fail($sformatf("unexpected downstream word %h", dn_data));
      end else begin
        local_subcarrier item;
        item = locals[expected[cycle].local_number];
        if (item.delivery == 2) begin
          fail("a word of a subcarrier admitted without credits was sent");
        end
        if (item.check == 0 && dn_data !== expected[cycle].data) begin
          fail($sformatf("dn_data %h, expected %h", dn_data, expected[cycle].data));
        end
        if (item.check == 1 && dn_data !== expected[cycle].data_alone) begin
          fail($sformatf("dn_data %h, expected %h without upstream", dn_data, expected[cycle].data_alone));
        end
        if (dn_sym !== expected[cycle].sym) begin
          fail("dn_sym wrong");
        end
        if (dn_sym && dn_sym_index !== expected[cycle].index) begin
          fail("dn_sym_index wrong");
        end
        expected[cycle].seen = 1'b1;
      end
    end else if (expected.exists(cycle) && locals[expected[cycle].local_number].delivery == 0) begin
      fail($sformatf("a word of local subcarrier %0d is missing", expected[cycle].local_number));
    end

    if (receive_link && !(dn_rx_online && receive_tx_seen)) begin
      receive_down_cycle = cycle;
    end
    if (!receive_link && dn_rx_online && receive_tx_seen) begin
      receive_owed = receive_depth;
      receive_outstanding = 0;
      receive_free_at.delete();
    end
    receive_link = dn_rx_online && receive_tx_seen;
    receive_tx_seen = dn_tx_online;
    while (receive_free_at.size() > 0 && receive_free_at[0] <= cycle) begin
      void'(receive_free_at.pop_front());
      receive_owed++;
    end
    if (receive_link && receive_owed > 0) begin
      dn_credit <= 1'b1;
      receive_owed--;
      receive_outstanding++;
    end else begin
      dn_credit <= 1'b0;
    end
    if (!receive_link) begin
      receive_owed = 0;
      receive_outstanding = 0;
    end

    // reference receiver: cleared in reset, running from the first admission
    if (!rst_n) begin
      model_running = 1'b0;
      model_head_mode = 1'b0;
      model_clear();
    end else if (adm_take && !model_running) begin
      model_start_running(cycle);
    end

    // upstream sender
    if (send_link && up_credit) begin
      send_credits++;
    end
    if (!send_link && up_tx_online && send_rx_seen) begin
      up_link_rise = cycle;
    end
    send_link = up_tx_online && send_rx_seen;
    send_rx_seen = up_rx_online;
    if (send_link != model_link) begin
      model_link = send_link;
      model_clear();
    end
    if (!send_link) begin
      send_credits = 0;
    end
    if (send_credits > DEPTH) begin
      fail("the upstream sender holds more credits than the depth");
    end
    if (send_credits > send_peak) begin
      send_peak = send_credits;
    end
    up_valid <= 1'b0;
    up_sym <= 1'b0;
    // A timed sender drops the rest of the subcarrier that its link drop cut,
    // and the subcarriers that fall due while its link is down.
    if (send_pacing == 3 && !send_link && send_drop_while_down && send_position != 0) begin
      send_next += NUM_PAIRS - send_position;
      send_position = 0;
    end
    if (send_pacing == 3 && send_position == 0 && next >= send_base + SUBCARRIER_CYCLES * (send_next / NUM_PAIRS + 1) && send_next < up_words.size()) begin
      if (!send_link && send_drop_while_down) begin
        send_next += NUM_PAIRS;
      end
    end
    if (next >= send_start && send_next < up_words.size() && send_link) begin
      bit go;
      go = 1'b0;
      if (send_position != 0) begin
        go = (send_credits > 0) && (send_pacing != 2 || $urandom_range(0, 2) != 0);
      end else begin
        case (send_pacing)
          0: go = (send_credits >= NUM_PAIRS) && (next >= send_last_start + 8);
          1: go = (send_credits >= NUM_PAIRS);
          2: go = (send_credits > 0) && ($urandom_range(0, 2) != 0);
          default: go = (send_credits >= NUM_PAIRS) && (next >= send_base + SUBCARRIER_CYCLES * (send_next / NUM_PAIRS));
        endcase
        if (go) begin
          send_last_start = next;
        end
      end
      if (go) begin
        up_valid <= 1'b1;
        up_sym <= up_words[send_next].sym;
        up_sym_index <= up_words[send_next].index;
        up_data <= up_words[send_next].data;
        model_receive(up_words[send_next], cycle);
        model_last_word = up_words[send_next];
        model_last_cycle = cycle;
        send_next++;
        send_credits--;
        send_position = (send_position == NUM_PAIRS - 1) ? 0 : send_position + 1;
      end
    end

    // local sequencer
    if (adm_take) begin
      local_subcarrier item;
      upstream_subcarrier partner;
      int start_cycle;
      item = locals[local_next];
      if (item.sym) begin
        model_head_mode = item.chain_head;
        if (item.chain_head) begin
          model_clear();
        end
      end
      partner = model_partner(item, cycle);
      item.paired = partner != null;
      start_cycle = cycle + 8 + item.stretch;
      expect_words(local_next, partner, start_cycle);
      pending_col = start_cycle;
      col_item = item;
      local_present_from = start_cycle + item.gap;
      item.waited = cycle - offered;
      if (verbose) begin
        $display("take %0d at %0d, col %0d, check %0d, partner %0d, waited %0d", local_next, cycle, start_cycle, item.check, partner != null, item.waited);
      end
      local_next++;
      local_takes++;
    end
    if (next == pending_col) begin
      col_start <= 1'b1;
      col_beam_en <= col_item.mask;
      pending_result = pending_col + 5;
      result_item = col_item;
    end else begin
      col_start <= 1'b0;
      col_beam_en <= NUM_TILES'({$urandom(), $urandom()});
    end
    if (next == pending_result) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        // a disabled beam's result is left as noise
        res_data[64*tile +: 64] <= result_item.mask[tile] ? result_item.results[tile] : {$urandom(), $urandom()};
      end
    end
    if (rst_n && local_next < locals.size() && next >= local_present_from && next >= locals[local_next].due && next >= local_hold_until && !adm_take) begin
      if (!adm_valid) begin
        offered = next;
      end
      adm_valid <= 1'b1;
      adm_sym <= locals[local_next].sym;
      adm_sym_index <= locals[local_next].index;
    end else if (adm_take || !rst_n || local_next >= locals.size()) begin
      adm_valid <= 1'b0;
    end
  end

  // run helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    @(negedge core_clk);
    rst_n = 1'b1;
    up_tx_online = 1'b1;
    dn_rx_online = 1'b1;
  endtask

  task automatic wait_done(int limit);
    int start;
    start = cycle;
    while ((local_next < locals.size() || pending_words()) && cycle < start + limit) begin
      wait_cycles(1);
    end
    wait_cycles(40);
    if (local_next < locals.size()) begin
      fail($sformatf("only %0d of %0d local subcarriers were admitted", local_next, locals.size()));
    end
  endtask

  function automatic bit pending_words();
    return last_expected >= cycle;
  endfunction

  // The sender's credits once the unit is idle: the depth less the words
  // kept in the buffer, whether complete subcarriers or the tail of one.
  task automatic wait_credits_returned();
    int quiet;
    quiet = 0;
    for (int count = 0; count < 4 * DEPTH && quiet < 20; count++) begin
      wait_cycles(1);
      quiet = up_credit ? 0 : quiet + 1;
    end
  endtask

  task automatic check_final_credits();
    int kept;
    wait_credits_returned();
    model_settle();
    kept = model_up.size() * NUM_PAIRS + ((model_open != null) ? model_open.count : 0);
    if (send_credits != DEPTH - kept) begin
      fail($sformatf("sender holds %0d credits, expected %0d", send_credits, DEPTH - kept));
    end
  endtask

  task automatic check_slip();
    if ((slip_pulses != 0) != model_slip) begin
      fail($sformatf("st_slip pulsed %0d times, the reference pairing %s", slip_pulses, model_slip ? "slipped" : "did not slip"));
    end
  endtask

  task automatic check_peak();
    if (send_peak != DEPTH) begin
      fail($sformatf("the sender peaked at %0d credits, not the depth %0d", send_peak, DEPTH));
    end
  endtask

  // After a restart at local subcarrier `first`, the rest of its symbol of
  // `length` subcarriers adds zero, and the next symbol pairs throughout.
  task automatic check_restart(int first, int length);
    int zero_count;
    int pair_count;
    zero_count = 0;
    pair_count = 0;
    for (int number = first; number < first + length; number++) begin
      zero_count += locals[number].paired ? 0 : 1;
    end
    for (int number = first + length; number < locals.size(); number++) begin
      if (number > first + length && locals[number].sym) begin
        break;
      end
      pair_count += locals[number].paired ? 1 : 0;
      if (!locals[number].paired) begin
        fail($sformatf("local subcarrier %0d after the restart's first symbol has no upstream partner", number));
        break;
      end
    end
    if (zero_count != length) begin
      fail($sformatf("%0d subcarriers of the restart's first symbol were paired", length - zero_count));
    end
    $display("restart: %0d subcarriers added zero, then %0d paired", zero_count, pair_count);
  endtask

  // runs

  // Short symbols, the upstream a few subcarriers ahead, random gaps
  task automatic run_basic(int pacing);
    add_symbol(20, 0);
    add_symbol(15, 1);
    add_symbol(30, 2);
    add_symbol(5, 3);
    add_symbol(12, 0);
    add_symbol(9, 1);
    add_upstream_symbol(3, 2);
    send_pacing = pacing;
    start_up();
    local_present_from = cycle + HOLDOFF + 200;
    wait_done(20000);
    check_final_credits();
    check_slip();
  endtask

  // The upstream fills the buffer while the local side waits after its
  // first subcarrier, which adds zero. The upstream symbol is one subcarrier
  // longer than the local one, so that a discard meets a full buffer right
  // after a pairing.
  task automatic run_skew();
    add_local_symbol(1, 0);
    add_upstream_symbol(201, 1);
    add_local_symbol(200, 1);
    add_symbol(40, 2);
    add_upstream_symbol(2, 3);
    send_pacing = 0;
    start_up();
    send_start = cycle + HOLDOFF + 1100;
    local_present_from = cycle + HOLDOFF + 100;
    locals[1].due = cycle + HOLDOFF + 4000;
    wait_cycles(HOLDOFF + 1090);
    check_peak();
    wait_cycles(2800);
    if (send_credits > NUM_PAIRS) begin
      fail($sformatf("the buffer is not full before the local side starts (%0d credits left)", send_credits));
    end
    wait_done(20000);
    check_final_credits();
    check_slip();
  endtask

  // The upstream starts after the local side, which then waits for every
  // word. The local side's first subcarrier adds zero, and its next symbol
  // is offered just after the upstream start has arrived.
  task automatic run_late();
    add_local_symbol(1, 0);
    add_symbol(30, 1);
    add_symbol(30, 2);
    add_upstream_symbol(2, 3);
    send_pacing = 0;
    start_up();
    local_present_from = cycle + HOLDOFF + 20;
    send_start = cycle + HOLDOFF + 400;
    locals[1].due = send_start + 6;
    wait_done(20000);
    check_final_credits();
    check_slip();
  endtask

  // A downstream receiver with little room, that frees words slowly
  task automatic run_credits();
    receive_depth = 2 * NUM_PAIRS + 3;
    receive_free_delay = 25;
    add_symbol(40, 0);
    add_symbol(20, 1);
    add_upstream_symbol(2, 2);
    send_pacing = 0;
    start_up();
    local_present_from = cycle + HOLDOFF + 100;
    wait_done(40000);
    check_final_credits();
    check_slip();
  endtask

  // A downstream receiver that returns more than the depth and frees
  // nothing: the unit keeps at most the depth in credits, so it sends the
  // whole subcarriers that fit in the depth and then stops admitting.
  task automatic run_credit_limit();
    int fit;
    fit = DEPTH / NUM_PAIRS;
    receive_depth = DEPTH + 3 * NUM_PAIRS;
    receive_free_delay = -1;
    add_symbol(fit + 10, 0);
    add_upstream_symbol(2, 1);
    send_pacing = 1;
    start_up();
    local_present_from = cycle + HOLDOFF + DEPTH + 100;
    wait_cycles(HOLDOFF + DEPTH + 100 + 12 * fit + 400);
    if (local_next != fit || received_words != fit * NUM_PAIRS) begin
      fail($sformatf("%0d subcarriers admitted and %0d words sent, expected %0d and %0d", local_next, received_words, fit, fit * NUM_PAIRS));
    end
    // the rest stays unadmitted
    local_next = locals.size();
  endtask

  // Upstream symbols one subcarrier short, one long, one without up_sym and
  // one with a stray marker inside a subcarrier, then a slot that restarts
  // early upstream and one that restarts early on the local side, so that
  // equal indexes meet with the start flag on one side only. The late run
  // keeps the two sides in lockstep, with the buffer mostly empty, and has
  // only the restarts.
  task automatic run_slip(bit late);
    int restart_first;
    random_pacing = !late;
    add_symbol(20, 0);
    if (!late) begin
      add_upstream_symbol(14, 1);
      add_local_symbol(15, 1);
      add_upstream_symbol(31, 2);
      add_local_symbol(30, 2);
      add_upstream_symbol(25, 3, 1'b0);
      add_local_symbol(25, 3);
      add_symbol(20, 4);
      add_upstream_symbol(18, 5, 1'b1, 1'b1);
      add_local_symbol(18, 5);
      add_symbol(16, 6);
    end
    add_upstream_symbol(12, 0);
    add_upstream_symbol(12, 0);
    restart_first = locals.size();
    add_local_symbol(24, 0);
    add_symbol(14, 1);
    add_upstream_symbol(24, 0);
    add_local_symbol(12, 0);
    add_local_symbol(12, 0);
    add_symbol(14, 1);
    add_symbol(10, 2);
    add_upstream_symbol(3, 3);
    send_pacing = 0;
    start_up();
    local_present_from = cycle + HOLDOFF + 150;
    if (late) begin
      send_start = cycle + HOLDOFF + 300;
    end
    wait_done(40000);
    check_final_credits();
    check_slip();
    if (slip_pulses == 0) begin
      fail("no slip reported");
    end
    // Once the early upstream slot start is skipped, the rest of the local
    // symbol adds zero without waiting for upstream words.
    for (int number = restart_first + 12; number < restart_first + 24; number++) begin
      if (locals[number].waited > 4) begin
        fail($sformatf("local subcarrier %0d waited %0d cycles inside a skipped symbol", number, locals[number].waited));
      end
    end
  endtask

  // Sums and upstream words at and near both rails, and one stray marker,
  // which alone must report a slip. The upstream starts after the local
  // side's first subcarrier, so the first whole symbol pairs.
  task automatic run_saturation();
    rails = 1'b1;
    add_local_symbol(1, 0);
    add_symbol(40, 1);
    add_upstream_symbol(20, 2, 1'b1, 1'b1);
    add_local_symbol(20, 2);
    add_upstream_symbol(2, 3);
    send_pacing = 1;
    start_up();
    local_present_from = cycle + HOLDOFF + 100;
    send_start = cycle + HOLDOFF + 200;
    locals[1].due = cycle + HOLDOFF + 300;
    wait_done(20000);
    check_final_credits();
    check_slip();
  endtask

  // A chain head adds zero and drops every upstream word with its credit
  task automatic run_head();
    cfg_chain_head = 1'b1;
    add_upstream_symbol(60, 0);
    add_local_symbol(30, 0, 1'b1);
    add_local_symbol(30, 1, 1'b1);
    send_pacing = 1;
    start_up();
    local_present_from = cycle + HOLDOFF + 100;
    wait_done(20000);
    wait_credits_returned();
    if (send_next != up_words.size()) begin
      fail("the upstream sender stalled on a chain head");
    end
    if (send_credits != DEPTH) begin
      fail($sformatf("chain head kept %0d credits", DEPTH - send_credits));
    end
    if (slip_pulses != 0) begin
      fail("slip on a chain head");
    end
  endtask

  // Timed traffic of two slots: subcarrier n of either side is due 8n cycles
  // after its own start, the upstream LEAD subcarriers ahead. One local
  // subcarrier of the slot before goes ahead of both, so that the receiver
  // runs when the upstream slot A starts and symbol 0 pairs.
  localparam int LEAD = 4;

  int slot_b_first_local;
  int slot_b_first_word;
  int lead_in = 0;

  task automatic timed_plan();
    random_pacing = 1'b0;
    add_local_symbol(1, 13);
    lead_in = 1;
    add_symbol(60, 0);
    add_symbol(40, 1);
    slot_b_first_local = locals.size();
    slot_b_first_word = up_words.size();
    add_symbol(30, 0);
    add_symbol(30, 1);
    add_upstream_symbol(2, 2);
    send_pacing = 3;
    send_drop_while_down = 1'b1;
  endtask

  task automatic set_timing(int start);
    send_base = start;
    foreach (locals[number]) begin
      locals[number].due = start + SUBCARRIER_CYCLES * (number - lead_in + LEAD) + 2;
      if (number < lead_in) begin
        locals[number].due = start - 40;
      end
    end
  endtask

  // The check of each local subcarrier admitted from `first` on, from the
  // cycle of an event to the cycle where the link is back
  task automatic mark_window(int first, int last, int check, int delivery);
    for (int number = (first < 0) ? 0 : first; number <= last && number < locals.size(); number++) begin
      locals[number].check = check;
      locals[number].delivery = delivery;
    end
  endtask

  // The upstream sender drops its online level in mid-subcarrier for 300
  // cycles. Words it would have sent meanwhile are lost. From the link-up on
  // the receiver drops words up to the start of symbol 1, the rest of local
  // symbol 0 adds zero, and from symbol 1 on the pairs are exact.
  task automatic run_link();
    int start;
    int event_local;
    timed_plan();
    start = cycle + RESET_CYCLES + HOLDOFF + 60;
    set_timing(start);
    start_up();
    while (send_next < 12 * NUM_PAIRS + 3) begin
      wait_cycles(1);
    end
    event_local = local_next;
    up_tx_online = 1'b0;
    if (verbose) begin
      $display("sender offline at %0d, local %0d", cycle, event_local);
    end
    mark_window(event_local - 3, event_local + 3, 2, 0);
    wait_cycles(300);
    up_tx_online = 1'b1;
    wait_done(20000);
    check_final_credits();
  endtask

  // A subcarrier admitted with a pairing and with credits waits 800 cycles
  // for its last beat (a gap in the antenna stream), and the upstream link
  // restarts meanwhile, so it adds zero. The receiver synchronizes again at
  // the next upstream symbol start, and pairs resume at that symbol. Later, in slot B, one waits while the
  // downstream link restarts, so it is never sent. Slot A has fourteen
  // symbols, so that the upstream slot B start meets a local slot A symbol as
  // a newer symbol across the index wrap.
  task automatic run_stall();
    int start;
    int up_event;
    int dn_event;
    random_pacing = 1'b0;
    for (int symbol = 0; symbol < 14; symbol++) begin
      add_symbol(30, 4'(symbol));
    end
    slot_b_first_local = locals.size();
    slot_b_first_word = up_words.size();
    add_symbol(30, 0);
    add_symbol(30, 1);
    add_symbol(30, 2);
    add_upstream_symbol(2, 3);
    send_pacing = 3;
    send_drop_while_down = 1'b1;
    up_event = 30;
    dn_event = slot_b_first_local + 40;
    locals[up_event].stretch = 800;
    locals[dn_event].stretch = 800;
    mark_window(up_event - 1, up_event - 1, 2, 0);
    mark_window(up_event, up_event, 1, 0);
    mark_window(dn_event - 2, dn_event - 1, 0, 1);
    mark_window(dn_event, dn_event, 0, 2);
    start = cycle + RESET_CYCLES + HOLDOFF + 60;
    set_timing(start);
    start_up();
    while (local_next <= up_event) begin
      wait_cycles(1);
    end
    up_tx_online = 1'b0;
    wait_cycles(300);
    up_tx_online = 1'b1;
    while (local_next <= dn_event) begin
      wait_cycles(1);
    end
    dn_rx_online = 1'b0;
    wait_cycles(300);
    dn_rx_online = 1'b1;
    wait_done(40000);
    check_final_credits();
  endtask

  // The downstream receiver goes offline for 300 cycles. Nothing is sent
  // meanwhile, and subcarriers admitted then are never sent.
  task automatic run_down_link();
    int start;
    int event_local;
    int back_local;
    timed_plan();
    start = cycle + RESET_CYCLES + HOLDOFF + 60;
    set_timing(start);
    start_up();
    while (local_next < 60) begin
      wait_cycles(1);
    end
    event_local = local_next;
    dn_rx_online = 1'b0;
    mark_window(event_local - 3, event_local + 1, 0, 1);
    mark_window(event_local + 2, locals.size() - 1, 0, 2);
    wait_cycles(300);
    back_local = local_next;
    dn_rx_online = 1'b1;
    mark_window(back_local - 2, back_local + 1, 0, 1);
    mark_window(back_local + 2, locals.size() - 1, 0, 0);
    wait_done(20000);
    check_final_credits();
    if (send_next != up_words.size()) begin
      fail("the upstream stalled while the downstream link was down");
    end
  endtask

  // A reset of the unit in mid-traffic, at a random phase. The handshake
  // outputs are low from the moment it asserts, the online levels stay low
  // for the hold-off, the depth is returned at link-up, a word offered in
  // the first cycle after reset is ignored, and slot B restarts as a core
  // reset does: the upstream start of slot B has gone by when the local side
  // admits it, so symbol 0 adds zero and symbol 1 pairs exactly.
  task automatic run_reset();
    int start;
    int event_local;
    timed_plan();
    start = cycle + RESET_CYCLES + HOLDOFF + 60;
    set_timing(start);
    start_up();
    while (local_next < 45) begin
      wait_cycles(1);
    end
    event_local = local_next;
    mark_window(event_local - 3, slot_b_first_local - 1, 2, 1);
    // discard the rest of slot A on the local side, as the sequencer does
    // until a slot start
    @(posedge core_clk);
    #(0.1 + 0.6 * $urandom_range(0, 100) / 100.0);
    rst_n = 1'b0;
    check_reset_outputs = 1'b1;
    #0.01;
    if (up_credit || dn_valid || up_rx_online || dn_tx_online) begin
      fail("a handshake output stays high in the cycle that reset asserts");
    end
    reset_local_side();
    local_next = slot_b_first_local;
    wait_cycles(RESET_CYCLES);
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_release = cycle;
    // an upstream word in the first cycle after reset
    up_valid = 1'b1;
    up_sym = 1'b1;
    up_sym_index = 4'd0;
    while (first_online < 0) begin
      wait_cycles(1);
    end
    if (first_online < reset_release + HOLDOFF) begin
      fail($sformatf("online level rose %0d cycles after reset", first_online - reset_release));
    end
    wait_done(20000);
    check_final_credits();
    check_restart(slot_b_first_local, 30);
  endtask

  initial begin
    string test;
    int    seed;
    int    paired_count;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("chain unit bench, NUM_TILES %0d, depth %0d, test %s", NUM_TILES, DEPTH, test);
    case (test)
      "basic": run_basic(0);
      "burst": run_basic(1);
      "random": run_basic(2);
      "skew": run_skew();
      "late": run_late();
      "credits": run_credits();
      "credit_limit": run_credit_limit();
      "slip": run_slip(1'b0);
      "slip_late": run_slip(1'b1);
      "saturation": run_saturation();
      "head": run_head();
      "link": run_link();
      "down_link": run_down_link();
      "reset": run_reset();
      "stall": run_stall();
      default: fail({"unknown test ", test});
    endcase
    foreach (expected[key]) begin
      if (locals[expected[key].local_number].delivery == 0 && !expected[key].seen) begin
        fail($sformatf("expected word of cycle %0d never came", key));
        break;
      end
    end
    paired_count = 0;
    foreach (locals[number]) begin
      paired_count += locals[number].paired ? 1 : 0;
    end
    $display("%0d local subcarriers, %0d paired, %0d words downstream, %0d slip pulses", local_takes, paired_count, received_words, slip_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
