// Top-level testbench of rumonge_bfn; +test=NAME selects the run, +seed=N the random draw
//
// The bench drives the node from its own models of the antenna source, both chain neighbours and an
// AHB-Lite bus, and checks every downstream word against its own arithmetic. Port rules (reset levels,
// credits, online levels, AHB responses) are checked in every cycle.

// The sign-off bench instantiates the design with its default size; a build for another size sets this.
`ifndef BFN_DUT_PARAMETERS
`define BFN_DUT_PARAMETERS
`endif

// models around the node, found on the bench's include path
`include "bench_antenna_source.sv"
`include "bench_upstream_node.sv"
`include "bench_downstream_node.sv"
`include "bench_ahb_master.sv"
`include "bench_scoreboard.sv"

module rumonge_bfn_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  parameter int NUM_TILES = 16;
  localparam int SCAN_CHAINS = NUM_TILES + 6;
  localparam realtime FABRIC_PERIOD_NS = 4.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic clocks_set = 1'b0;
  realtime fabric_offset = 0.0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  realtime core_high_ns = 0.444;
  realtime core_low_ns = 0.445;

  // Both resets fall 1 ps after time zero, so that the synchronizers'
  // asynchronous clears see an edge whatever value the flops start with.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  // antenna input
  logic        ant_valid;
  logic        ant_ready;
  logic [63:0] ant_data;
  logic        ant_sym;
  logic        ant_slot;

  // upstream link
  logic         up_valid;
  logic         up_sym;
  logic [3:0]   up_sym_index;
  logic [127:0] up_data;
  logic         up_credit;
  logic         up_tx_online;
  logic         up_rx_online;
  int           up_meta_g;
  int           up_meta_k;
  int           up_meta_p;

  // downstream link
  logic         dn_valid;
  logic         dn_sym;
  logic [3:0]   dn_sym_index;
  logic [127:0] dn_data;
  logic         dn_credit;
  logic         dn_rx_online;
  logic         dn_tx_online;

  // AHB-Lite
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // scan, held off
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rumonge_bfn `BFN_DUT_PARAMETERS dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ant_valid     (ant_valid),
    .ant_ready     (ant_ready),
    .ant_data      (ant_data),
    .ant_sym       (ant_sym),
    .ant_slot      (ant_slot),
    .up_valid      (up_valid),
    .up_sym        (up_sym),
    .up_sym_index  (up_sym_index),
    .up_data       (up_data),
    .up_credit     (up_credit),
    .up_tx_online  (up_tx_online),
    .up_rx_online  (up_rx_online),
    .dn_valid      (dn_valid),
    .dn_sym        (dn_sym),
    .dn_sym_index  (dn_sym_index),
    .dn_data       (dn_data),
    .dn_credit     (dn_credit),
    .dn_rx_online  (dn_rx_online),
    .dn_tx_online  (dn_tx_online),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bench_antenna_source u_source (
    .clk   (core_clk),
    .ready (ant_ready),
    .valid (ant_valid),
    .data  (ant_data),
    .sym   (ant_sym),
    .slot  (ant_slot)
  );

  bench_upstream_node u_upstream (
    .clk          (core_clk),
    .up_valid     (up_valid),
    .up_sym       (up_sym),
    .up_sym_index (up_sym_index),
    .up_data      (up_data),
    .up_tx_online (up_tx_online),
    .up_credit    (up_credit),
    .up_rx_online (up_rx_online),
    .meta_g       (up_meta_g),
    .meta_k       (up_meta_k),
    .meta_p       (up_meta_p)
  );

  bench_downstream_node u_downstream (
    .clk          (core_clk),
    .dn_valid     (dn_valid),
    .dn_sym       (dn_sym),
    .dn_sym_index (dn_sym_index),
    .dn_data      (dn_data),
    .dn_tx_online (dn_tx_online),
    .dn_credit    (dn_credit),
    .dn_rx_online (dn_rx_online)
  );

  bench_ahb_master u_ahb (
    .clk          (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_rst_n   (core_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp)
  );

  bench_scoreboard u_scoreboard (
    .clk          (core_clk),
    .dn_valid     (dn_valid),
    .dn_sym       (dn_sym),
    .dn_sym_index (dn_sym_index),
    .dn_data      (dn_data)
  );

  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 20000;
  bit run_ended = 1'b0;

  // plusargs and clocks
  initial begin
    realtime period;
    clear_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.889;
    end
    period_ns = period;
    core_high_ns = real'(int'(period * 500.0)) / 1000.0;
    core_low_ns = period - core_high_ns;
    void'($urandom(seed));
    data_seed = mix64(longint'(seed) * 64'h1000_0001 + 64'h0BF_5EED);
    fabric_offset = real'($urandom_range(3999)) / 1000.0;
    $display("run %s, seed %0d, core clock %0.3f ns, fabric clock %0.1f ns", test_name, seed, period,
             FABRIC_PERIOD_NS);
    clocks_set = 1'b1;
  end

  // The clocks run in processes of their own rather than under a fork, which
  // the simulator cannot build when the design under the testbench is traced.
  always begin
    wait (clocks_set);
    #(core_low_ns) core_clk = 1'b1;
    #(core_high_ns) core_clk = 1'b0;
  end

  initial begin
    wait (clocks_set);
    #(fabric_offset);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles && !run_ended) begin
      fail($sformatf("watchdog: run %s did not finish within %0d core cycles", test_name, watchdog_cycles));
      end_run();
    end
    if (errors > 200 && !run_ended) begin
      $display("too many errors, stopping");
      end_run();
    end
  end

  // a beat held off for this long means the run cannot go on
  localparam int STALL_LIMIT = 4000;
  int stalled_cycles = 0;

  always @(posedge core_clk) begin
    if (ant_valid === 1'b1 && ant_ready !== 1'b1 && core_rst_n === 1'b1 && core_cfg.run) begin
      stalled_cycles++;
    end else begin
      stalled_cycles = 0;
    end
    if (stalled_cycles == STALL_LIMIT && !run_ended) begin
      fail($sformatf("antenna input held off for %0d cycles at symbol %0d (index %0d) subcarrier %0d beat %0d; upstream node at symbol %0d subcarrier %0d",
                     STALL_LIMIT, u_source.g, loc[u_source.g].index, u_source.k, u_source.beat, u_upstream.g,
                     u_upstream.k));
      end_run();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // port rules of the core domain, every cycle

  int core_edges_in_reset = 0;
  bit core_reset_acted = 1'b0;
  longint core_release_cycle = 0;
  bit prev_up_rx_online = 1'b0;
  bit prev_dn_tx_online = 1'b0;
  int dn_rx_low_edges = 100;
  int up_tx_low_edges = 100;
  bit dut_dn_link = 1'b0;
  longint up_credits_issued = 0;
  longint up_words_received = 0;
  longint up_balance = 0;
  longint up_balance_peak = 0;
  bit expect_idle = 1'b0;
  // after link-up the receiver returns its depth one pulse per cycle
  longint up_link_up_cycle = 0;
  longint up_epoch_credits = 0;
  bit up_initial_run = 1'b0;
  // downstream words against the credits that reached the port since link-up
  longint dn_epoch_credits = 0;
  longint dn_epoch_words = 0;

  always @(posedge core_clk) begin
    bit up_view;
    bit dn_view;

    if (core_rst_n !== 1'b1) begin
      core_edges_in_reset++;
      if (core_edges_in_reset >= 2) begin
        core_reset_acted = 1'b1;
      end
    end else begin
      if (core_edges_in_reset > 0) begin
        core_release_cycle = cycle;
      end
      core_edges_in_reset = 0;
    end

    // handshake outputs are low from the first edge of a core reset
    if (core_rst_n === 1'b0 && core_reset_acted) begin
      if (ant_ready !== 1'b0 || dn_valid !== 1'b0 || up_credit !== 1'b0 || up_rx_online !== 1'b0 ||
          dn_tx_online !== 1'b0) begin
        fail($sformatf("core reset: ant_ready=%b dn_valid=%b up_credit=%b up_rx_online=%b dn_tx_online=%b, all must be 0",
                       ant_ready, dn_valid, up_credit, up_rx_online, dn_tx_online));
      end
    end

    if (core_reset_acted) begin
      if ($isunknown({ant_ready, dn_valid, up_credit, up_rx_online, dn_tx_online})) begin
        fail($sformatf("unknown handshake output: ant_ready=%b dn_valid=%b up_credit=%b up_rx_online=%b dn_tx_online=%b",
                       ant_ready, dn_valid, up_credit, up_rx_online, dn_tx_online));
      end
      if (dn_valid === 1'b1 && $isunknown({dn_sym, dn_sym_index, dn_data})) begin
        fail("unknown bits in a downstream word");
      end
    end

    // online levels: low for more than a link round trip after a core reset, then high until the next one
    if (core_reset_acted && core_rst_n === 1'b1) begin
      if (up_rx_online === 1'b1 && !prev_up_rx_online && (cycle - core_release_cycle < LINK_HOLDOFF ||
          cycle - core_release_cycle > LINK_HOLDOFF + HOLDOFF_SLACK)) begin
        fail($sformatf("up_rx_online rose %0d cycles after the core reset, expected the holdoff of %0d",
                       cycle - core_release_cycle, LINK_HOLDOFF));
      end
      if (dn_tx_online === 1'b1 && !prev_dn_tx_online && (cycle - core_release_cycle < LINK_HOLDOFF ||
          cycle - core_release_cycle > LINK_HOLDOFF + HOLDOFF_SLACK)) begin
        fail($sformatf("dn_tx_online rose %0d cycles after the core reset, expected the holdoff of %0d",
                       cycle - core_release_cycle, LINK_HOLDOFF));
      end
      if (up_rx_online === 1'b0 && prev_up_rx_online) begin
        fail("up_rx_online fell with the core out of reset");
      end
      if (dn_tx_online === 1'b0 && prev_dn_tx_online) begin
        fail("dn_tx_online fell with the core out of reset");
      end
    end
    prev_up_rx_online = up_rx_online === 1'b1;
    prev_dn_tx_online = dn_tx_online === 1'b1;

    // nothing is sent or returned on a link that is down at this end
    if (dn_valid === 1'b1 && dn_tx_online !== 1'b1) begin
      fail("dn_valid with dn_tx_online low");
    end
    if (dn_valid === 1'b1 && dn_rx_low_edges >= 3) begin
      fail($sformatf("dn_valid %0d cycles after dn_rx_online fell", dn_rx_low_edges));
    end
    if (up_credit === 1'b1 && up_rx_online !== 1'b1) begin
      fail("up_credit with up_rx_online low");
    end
    if (up_credit === 1'b1 && up_tx_low_edges >= 3) begin
      fail($sformatf("up_credit %0d cycles after up_tx_online fell", up_tx_low_edges));
    end
    dn_rx_low_edges = (dn_rx_online === 1'b1) ? 0 : dn_rx_low_edges + 1;
    up_tx_low_edges = (up_tx_online === 1'b1) ? 0 : up_tx_low_edges + 1;

    // upstream link as the DUT sees it, and the credits it has handed out
    up_view = up_rx_online === 1'b1 && up_tx_online === 1'b1;
    if (up_view != up_link) begin
      $display("[cycle %0d] upstream link %s at the DUT", cycle, up_view ? "up" : "down");
      up_link_changed(up_view);
      up_balance = 0;
      up_link_up_cycle = cycle;
      up_epoch_credits = 0;
      up_initial_run = up_view;
    end
    if (up_view) begin
      if (up_initial_run) begin
        if (up_credit === 1'b1) begin
          up_epoch_credits++;
          if (up_epoch_credits == up_depth_max) begin
            up_initial_run = 1'b0;
          end
        end else if (up_epoch_credits > 0 || cycle - up_link_up_cycle > 4) begin
          fail($sformatf("up_credit: the depth is not returned one pulse per cycle after link-up (%0d of %0d, %0d cycles in)",
                         up_epoch_credits, up_depth_max, cycle - up_link_up_cycle));
          up_initial_run = 1'b0;
        end
      end
      if (up_credit === 1'b1) begin
        up_credits_issued++;
        up_balance++;
      end
      if (up_valid === 1'b1) begin
        up_words_received++;
        up_balance--;
        // the receiver keeps words from the first symbol start after the restart's first admission
        if (up_sym === 1'b1 && up_meta_p == 0 && !up_synced && rx_running && cycle > rx_running_cycle + 2) begin
          up_synced = 1'b1;
          epoch_sync_cycle[up_epoch % 256] = cycle;
        end
        if (up_synced && up_sym === 1'b1 && up_meta_g >= 0 && up_meta_k == 0 && up_meta_p == 0) begin
          ups[up_meta_g].start_epoch = up_epoch;
          ups[up_meta_g].start_cycle = cycle;
        end
      end
      if (up_balance > up_balance_peak) begin
        up_balance_peak = up_balance;
      end
      if (up_balance > up_depth_max) begin
        fail($sformatf("upstream link: %0d credits outstanding, above the depth of %0d", up_balance, up_depth_max));
      end
    end

    // a downstream restart without a core reset drops words up to the next symbol start
    dn_view = dn_tx_online === 1'b1 && dn_rx_online === 1'b1;
    if (!dn_view && dut_dn_link && core_rst_n === 1'b1) begin
      u_scoreboard.resync = 1'b1;
    end
    if (dn_view != dut_dn_link) begin
      $display("[cycle %0d] downstream link %s at the DUT", cycle, dn_view ? "up" : "down");
      dn_epoch_credits = 0;
      dn_epoch_words = 0;
    end
    if (dn_view && dn_valid === 1'b1) begin
      dn_epoch_words++;
      if (dn_epoch_words > dn_epoch_credits) begin
        fail($sformatf("dn_valid: word %0d since link-up with only %0d credits received", dn_epoch_words,
                       dn_epoch_credits));
      end
    end
    if (dn_view && dn_credit === 1'b1) begin
      dn_epoch_credits++;
    end
    dut_dn_link = dn_view;
    if (trace) begin
      if (up_valid === 1'b1) begin
        $display("[cycle %0d] up word g %0d k %0d p %0d sym %b index %0d synced %b", cycle, up_meta_g, up_meta_k,
                 up_meta_p, up_sym, up_sym_index, up_synced);
      end
      if (up_credit === 1'b1 || dn_credit === 1'b1) begin
        $display("[cycle %0d] credit up %b dn %b", cycle, up_credit, dn_credit);
      end
      if (ant_valid === 1'b1 && ant_ready === 1'b1) begin
        $display("[cycle %0d] beat g %0d k %0d beat %0d sym %b slot %b", cycle, u_source.g, u_source.k,
                 u_source.beat, ant_sym, ant_slot);
      end
    end

    // idle: the input register is free and nothing comes out
    if (expect_idle && ant_ready !== 1'b1) begin
      fail("ant_ready low while the node is idle");
    end

    // the antenna port takes nothing while run is clear
    if (core_reset_acted && core_rst_n === 1'b1 && !core_cfg.run && cycle > u_source.settle_until &&
        ant_ready === 1'b1) begin
      fail("ant_ready high with CTRL.run clear");
    end
  end

  // While the downstream link is down no credits are free, so the antenna input stops once the
  // subcarrier admitted at the drop and the beats queued behind the next beat 0 are in. It must take
  // beats again after the link is back. Drops that come with a core reset are left out.
  localparam int INPUT_STOP_CYCLES = 32;
  localparam int INPUT_RESUME_CYCLES = 300;
  bit dn_watch_view = 1'b0;
  bit dn_watch_down = 1'b0;
  bit dn_watch_resume = 1'b0;
  longint dn_watch_cycles = 0;
  int dn_watch_beats = 0;
  int dn_watch_held = 0;
  int dn_watch_wait = 0;
  int dn_down_episodes = 0;
  int dn_stop_checked = 0;

  always @(posedge core_clk) begin
    bit view;
    bit taken;
    view = dn_tx_online === 1'b1 && dn_rx_online === 1'b1;
    taken = ant_valid === 1'b1 && ant_ready === 1'b1;
    if (core_rst_n !== 1'b1) begin
      dn_watch_down = 1'b0;
      dn_watch_resume = 1'b0;
    end else if (!view && dn_watch_view) begin
      dn_watch_down = 1'b1;
      dn_watch_resume = 1'b0;
      dn_watch_cycles = 0;
      dn_watch_beats = 0;
      dn_watch_held = 0;
    end else if (dn_watch_down && !view) begin
      dn_watch_cycles++;
      if (dn_watch_cycles <= INPUT_STOP_CYCLES) begin
        dn_watch_beats += taken ? 1 : 0;
      end else if (taken) begin
        fail($sformatf("antenna beat taken %0d cycles after the downstream link went down", dn_watch_cycles));
      end else if (ant_valid === 1'b1 && ant_ready === 1'b0) begin
        dn_watch_held++;
      end
    end else if (dn_watch_down && view) begin
      dn_watch_down = 1'b0;
      dn_watch_resume = 1'b1;
      dn_watch_wait = 0;
      dn_down_episodes++;
      dn_stop_checked += (dn_watch_held > 0) ? 1 : 0;
      $display("[cycle %0d] downstream link was down for %0d cycles: %0d beats taken in its first %0d, then none, ant_ready low for %0d cycles with a beat offered",
               cycle, dn_watch_cycles, dn_watch_beats, INPUT_STOP_CYCLES, dn_watch_held);
    end else if (dn_watch_resume) begin
      if (taken) begin
        dn_watch_resume = 1'b0;
        $display("[cycle %0d] antenna input took a beat %0d cycles after the downstream link came up", cycle,
                 dn_watch_wait);
      end else if (ant_valid === 1'b1) begin
        dn_watch_wait++;
        if (dn_watch_wait > INPUT_RESUME_CYCLES) begin
          fail($sformatf("antenna input still held off %0d cycles after the downstream link came up",
                         INPUT_RESUME_CYCLES));
          dn_watch_resume = 1'b0;
        end
      end
    end
    dn_watch_view = view;
  end

  // ---------------------------------------------------------------------------------------------
  // helpers

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int n);
    repeat (n) @(posedge fabric_clk);
  endtask

  // one AHB transfer, waited for
  task automatic ahb(logic [15:0] addr, bit write, logic [31:0] wdata, int expect_resp, output bit error,
                     output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    int id;
    id = u_ahb.post(addr, write, wdata, expect_resp, size);
    while (!u_ahb.done[id]) begin
      @(posedge fabric_clk);
    end
    error = u_ahb.resp_error[id];
    rdata = u_ahb.read_data[id];
    if (!error && write && size == 3'd2) begin
      register_written(addr, wdata);
    end
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, int expect_resp = EXPECT_OKAY);
    bit error;
    logic [31:0] rdata;
    ahb(addr, 1'b1, data, expect_resp, error, rdata);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input int expect_resp = EXPECT_OKAY);
    bit error;
    ahb(addr, 1'b0, '0, expect_resp, error, data);
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected_value, logic [31:0] mask = 32'hFFFF_FFFF,
                           string what = "");
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected_value & mask)) begin
      fail($sformatf("register 0x%04h %s: read 0x%08h, expected 0x%08h under mask 0x%08h", addr, what, value,
                     expected_value, mask));
    end
  endtask

  function automatic logic [31:0] ctrl_value(config_t c);
    return {29'd0, c.next_bank, c.run, c.chain_head};
  endfunction

  // a configuration write never meets a symbol start, and the source waits for it to settle
  task automatic config_write(logic [15:0] addr, logic [31:0] data);
    u_source.cfg_request = 1'b1;
    while (!u_source.cfg_grant) begin
      @(posedge core_clk);
    end
    reg_write(addr, data);
    u_source.settle_until = cycle + SETTLE_CYCLES;
    u_source.cfg_request = 1'b0;
  endtask

  task automatic set_ctrl(bit chain_head, bit run, bit next_bank);
    config_write(ADDR_CTRL, {29'd0, next_bank, run, chain_head});
  endtask

  // one PRB group of one bank; a shuffled row keeps its last offset for last
  task automatic write_weights(int bank, int group, int style, bit shuffle = 1'b0, logic [15:0] tiles = 16'hFFFF);
    int order[8];
    int id;
    int last_id;
    logic [31:0] value;
    last_id = -1;
    for (int tile = 0; tile < num_tiles; tile++) begin
      if (!tiles[tile]) begin
        continue;
      end
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < 8; i++) begin
          order[i] = i;
        end
        if (shuffle) begin
          for (int i = 6; i > 0; i--) begin
            int j;
            int t;
            j = $urandom_range(i, 0);
            t = order[i];
            order[i] = order[j];
            order[j] = t;
          end
        end
        for (int i = 0; i < 8; i++) begin
          int antenna;
          antenna = half * 8 + order[i];
          value = weight_value(style, bank, group, tile, antenna);
          weight[bank][group][tile][antenna] = value;
          last_id = u_ahb.post(weight_address(bank, group, tile, antenna), 1'b1, value, EXPECT_OKAY);
        end
      end
    end
    while (last_id >= 0 && !u_ahb.done[last_id]) begin
      @(posedge fabric_clk);
    end
    for (int tile = 0; tile < num_tiles; tile++) begin
      if (tiles[tile]) begin
        weight_known[bank][group][tile] = 1'b1;
      end
    end
  endtask

  // With the weights in place a beat waits only at a slot start that switches banks or after a short
  // symbol, so the antenna input is never held off between these two source positions.
  task automatic no_stall_between(int g_from, int k_from, int g_to, int k_to, string what);
    longint held;
    held = 0;
    wait_source_at(g_from, k_from);
    while (u_source.g < g_to || (u_source.g == g_to && u_source.k < k_to)) begin
      @(posedge core_clk);
      if (ant_valid === 1'b1 && ant_ready !== 1'b1) begin
        held++;
      end
    end
    if (held != 0) begin
      fail($sformatf("%s: the antenna input was held off for %0d cycles in steady traffic", what, held));
    end
  endtask

  // the specified rate, 140 M subcarriers per second, over a window of completed subcarriers
  task automatic check_rate(int first, int last, string what);
    real rate;
    rate = rate_per_us(first, last);
    if (rate < 140.0) begin
      fail($sformatf("%s: %0.2f subcarriers per us, below the specified 140", what, rate));
    end
  endtask

  task automatic wait_source_at(int g, int k = 0);
    while (u_source.g < g || (u_source.g == g && u_source.k < k)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_output_of(int g);
    while (!(u_scoreboard.done_symbol.size() > 0 && u_scoreboard.done_symbol[$] >= g)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_links(bit upstream);
    int waited;
    waited = 0;
    while (!(dn_tx_online === 1'b1 && dn_rx_online === 1'b1 &&
             (!upstream || (up_rx_online === 1'b1 && up_tx_online === 1'b1)))) begin
      @(posedge core_clk);
      waited++;
      if (waited == 3000) begin
        fail("links did not come up within 3000 cycles");
        return;
      end
    end
  endtask

  // The restart's first symbol adds zero and may set slip, so that bit is cleared once symbol 1 runs.
  task automatic clear_restart_slip(int g = 1);
    wait_source_at(g, 8);
    reg_write(ADDR_STATUS, 32'h1);
  endtask

  task automatic check_status(logic [31:0] expected_value, logic [31:0] mask, string what);
    reg_check(ADDR_STATUS, expected_value, mask, what);
  endtask

  // resets from time zero, held for more than 32 cycles of each clock, released at random phases
  task automatic bring_up(bit upstream = 1'b1);
    logic [31:0] value;
    fabric_cycles(40);
    #(real'($urandom_range(3000)) / 1000.0);
    if ($urandom_range(1)) begin
      fabric_rst_n = 1'b1;
      #(real'($urandom_range(9000)) / 1000.0);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #(real'($urandom_range(9000)) / 1000.0);
      fabric_rst_n = 1'b1;
    end
    fabric_cycles(4);

    // sizes, then every register at its reset value
    reg_read(ADDR_PARAM, value);
    if (value[4:0] != 5'(NUM_TILES) || value[15:8] != 8'((NUM_TILES + 1) / 2) || value[31:16] != 0 ||
        value[7:5] != 0) begin
      fail($sformatf("PARAM reads 0x%08h, expected %0d tiles and %0d words", value, NUM_TILES, (NUM_TILES + 1) / 2));
    end
    num_tiles = NUM_TILES;
    num_pairs = (NUM_TILES + 1) / 2;
    up_depth_max = (num_pairs % 2 == 0) ? 1024 : (1024 / (num_pairs + 1)) * num_pairs;
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "at reset");
    reg_check(ADDR_BEAM_MASK, beam_mask_readback(16'hFFFF), 32'hFFFF_FFFF, "at reset");
    reg_check(ADDR_GROUP_MASK, 32'h0000_FFFF, 32'hFFFF_FFFF, "at reset");
    reg_check(ADDR_SYMBOL_LEN, 32'd3456, 32'hFFFF_FFFF, "at reset");
    check_status(32'h0, 32'hFFFF_FFE3, "at reset");

    u_downstream.online_request = 1'b1;
    u_upstream.online_request = upstream;
  endtask

  // core reset at a random phase within a cycle
  task automatic core_reset_assert(int cycles);
    #(real'($urandom_range(int'(period_ns * 1000.0) - 1)) / 1000.0);
    core_rst_n = 1'b0;
    core_reset_asserted();
    u_scoreboard.active = 1'b0;
    u_scoreboard.resync = 1'b0;
    $display("[cycle %0d] core reset asserted for %0d cycles", cycle, cycles);
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert(cycles);
    core_cycles(cycles);
    #(real'($urandom_range(int'(period_ns * 1000.0) - 1)) / 1000.0);
    core_rst_n = 1'b1;
    $display("[cycle %0d] core reset released", cycle);
  endtask

  // an address phase posted now meets the first fabric edge after a release made by the caller
  task automatic post_for_first_edge(logic [15:0] addr, bit write, logic [31:0] data, int expect_resp, output int id);
    @(posedge fabric_clk);
    #0.5;
    id = u_ahb.post(addr, write, data, expect_resp);
    @(posedge fabric_clk);
    #(0.1 + real'($urandom_range(3700)) / 1000.0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // end of a run

  // wait for the plan to be played and every subcarrier to come out, failing only when nothing moves
  task automatic drain(int limit = 2000);
    int idle_cycles;
    longint beats;
    longint words;
    idle_cycles = 0;
    beats = u_source.beats_accepted;
    words = u_scoreboard.words;
    while (!(u_source.finished() && u_scoreboard.drained()) && idle_cycles < limit) begin
      @(posedge core_clk);
      idle_cycles++;
      if (u_source.beats_accepted != beats || u_scoreboard.words != words) begin
        idle_cycles = 0;
        beats = u_source.beats_accepted;
        words = u_scoreboard.words;
      end
    end
    if (!u_source.finished()) begin
      fail($sformatf("antenna source stalled at symbol %0d subcarrier %0d beat %0d", u_source.g, u_source.k,
                     u_source.beat));
    end else if (!u_scoreboard.drained()) begin
      fail($sformatf("%0d subcarriers never came out downstream", expected.size() + u_scoreboard.active));
    end
    core_cycles(40);
  endtask

  // The receiver returns one credit per cycle, so after a link-up it may still owe up to its depth.
  task automatic check_up_credits_returned();
    int waited;
    core_cycles(2 * u_upstream.delay + 40);
    waited = 0;
    while (up_balance < up_depth_max && waited < up_depth_max + 2 * u_upstream.delay + 40) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(up_balance == up_depth_max || (num_pairs % 2 == 0 && up_balance == (1024 / num_pairs) * num_pairs))) begin
      fail($sformatf("upstream link idle with %0d credits outstanding, expected the depth %0d", up_balance,
                     up_depth_max));
    end
  endtask

  function automatic void end_run();
    run_ended = 1'b1;
    $display("run %s: %0d subcarriers checked, %0d downstream words, worst latency %0d cycles, %0d errors",
             test_name, u_scoreboard.subcarriers, u_scoreboard.words, u_scoreboard.max_latency, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic real rate_per_us(int first, int last);
    longint span;
    span = u_scoreboard.done_cycle[last] - u_scoreboard.done_cycle[first];
    return real'(last - first) * 1000.0 / (real'(span) * period_ns);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // runs

  // sustained full load across a slot start that switches weight banks
  task automatic run_workload();
    int slot_b;
    int first;
    int last;
    watchdog_cycles = 18000;
    bring_up();
    write_weights(0, 0, STYLE_RANDOM);
    write_weights(0, 1, STYLE_RANDOM);
    config_write(ADDR_SYMBOL_LEN, 32'd240);
    set_ctrl(1'b0, 1'b1, 1'b0);
    u_upstream.lead = $urandom_range(96, 24);
    wait_links(1'b1);
    check_status(32'h0000_000C, 32'h0000_003F, "links up");

    // each symbol crosses from PRB group 0 to group 1
    void'(plan_symbol(1'b1, 240, STYLE_RANDOM, STYLE_RANDOM, 0));
    void'(plan_symbol(1'b0, 240, STYLE_RANDOM, STYLE_RANDOM, 0));

    fork
      no_stall_between(0, 16, 1, 239, "workload");
    join_none

    // the next slot's bank, written while this slot runs on the other one
    wait_source_at(0, 2);
    set_ctrl(1'b0, 1'b1, 1'b1);
    write_weights(1, 0, STYLE_RANDOM);
    write_weights(1, 1, STYLE_RANDOM);
    if (u_source.g >= 2) begin
      fail("bench: the second slot was planned after the first had ended, so ant_valid fell at the slot start");
    end
    slot_b = plan_symbol(1'b1, 96, STYLE_RANDOM, STYLE_RANDOM, 0);

    wait_source_at(1, 100);
    reg_write(ADDR_STATUS, 32'h1);
    check_status(32'h0000_0000, 32'h0000_0010, "bank in use in the first slot");
    wait_source_at(slot_b, 60);
    check_status(32'h0000_0010, 32'h0000_0010, "bank in use in the second slot");
    drain();
    check_up_credits_returned();
    check_status(32'h0000_0000, 32'h0000_0021, "sticky bits after a clean run");

    // steady window: the first slot, past its first subcarriers
    first = 16;
    last = 479;
    $display("steady window: subcarriers %0d to %0d, %0d cycles", first, last,
             u_scoreboard.done_cycle[last] - u_scoreboard.done_cycle[first]);
    $display("FIGURE steady_start_ns %0.1f", u_scoreboard.done_time[first]);
    $display("FIGURE steady_end_ns %0.1f", u_scoreboard.done_time[last]);
    $display("FIGURE subcarriers_per_us %0.2f", rate_per_us(first, last));
    $display("FIGURE latency_cycles %0d", u_scoreboard.max_latency);
    check_rate(first, last, "workload");
  endtask

  // four beams and a quarter of the PRB groups, over a symbol of the full length
  task automatic run_partial_load();
    int first;
    int last;
    watchdog_cycles = 45000;
    bring_up();
    // every group gets weights for the enabled tiles, so that a group wrongly taken as active shows
    for (int group = 0; group < 16; group++) begin
      write_weights(0, group, STYLE_RANDOM, 1'b0, 16'h8421);
    end
    config_write(ADDR_SYMBOL_LEN, 32'd3456);
    config_write(ADDR_BEAM_MASK, 32'h0000_8421);
    config_write(ADDR_GROUP_MASK, 32'h0000_8421);
    set_ctrl(1'b0, 1'b1, 1'b0);
    u_upstream.lead = $urandom_range(96, 24);
    wait_links(1'b1);
    void'(plan_symbol(1'b1, 3456, STYLE_RANDOM, STYLE_RANDOM, 0));
    fork
      no_stall_between(0, 8, 0, 3455, "partial load");
    join_none
    drain();
    check_up_credits_returned();
    check_status(32'h0000_0000, 32'h0000_0021, "sticky bits after a clean run");
    first = 8;
    last = 3455;
    $display("partial load: %0.2f subcarriers per us", rate_per_us(first, last));
    $display("FIGURE steady_start_ns %0.1f", u_scoreboard.done_time[first]);
    $display("FIGURE steady_end_ns %0.1f", u_scoreboard.done_time[last]);
    check_rate(first, last, "partial load");
  endtask

  // links up and registers alive, but no uplink symbols
  task automatic run_idle();
    realtime start_ns;
    watchdog_cycles = 9000;
    bring_up();
    set_ctrl(1'b0, 1'b1, 1'b0);
    wait_links(1'b1);
    core_cycles(SETTLE_CYCLES);
    start_ns = $realtime;
    expect_idle = 1'b1;
    for (int i = 0; i < 8; i++) begin
      core_cycles(250);
      check_status(32'h0000_000C, 32'h0000_002F, "links up while idle");
    end
    expect_idle = 1'b0;
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    if (u_scoreboard.words != 0) begin
      fail("downstream words while idle");
    end

    // and it still works afterwards
    write_weights(0, 0, STYLE_RANDOM);
    void'(plan_symbol(1'b1, 16, STYLE_RANDOM, STYLE_RANDOM, 0));
    drain();
    check_up_credits_returned();
  endtask

  // gaps in ant_valid, one after the last beat of every symbol, and upstream words that arrive just in time,
  // so that a symbol start of every index waits for its partner
  task automatic run_gaps();
    watchdog_cycles = 14000;
    bring_up();
    write_weights(0, 0, STYLE_RANDOM);
    config_write(ADDR_SYMBOL_LEN, 32'd13);
    set_ctrl(1'b0, 1'b1, 1'b0);
    u_source.gap_permille = 250;
    u_source.gap_max = 6;
    u_upstream.gap_permille = 150;
    u_upstream.lead = 0;
    max_drift = 0;
    wait_links(1'b1);
    void'(plan_symbol(1'b1, 13, STYLE_RANDOM, STYLE_RANDOM, $urandom_range(60, 20)));
    for (int i = 0; i < 17; i++) begin
      void'(plan_symbol(1'b0, 13, STYLE_RANDOM, STYLE_RANDOM, $urandom_range(60, 1)));
    end
    // a lagging upstream symbol 0 is discarded as it arrives, into local symbol 1
    clear_restart_slip(2);
    drain();
    check_up_credits_returned();
    check_status(32'h0000_0000, 32'h0000_0021, "sticky bits after a clean run");
    $display("worst latency with gaps: %0d cycles", u_scoreboard.max_latency);
  endtask

  // upstream skew of 0 and of 128 subcarriers, late upstream, downstream out of credits
  task automatic run_skew();
    int peak_lead;
    watchdog_cycles = 16000;
    u_downstream.depth = 64;
    bring_up();
    write_weights(0, 0, STYLE_RANDOM);
    config_write(ADDR_SYMBOL_LEN, 32'd160);
    set_ctrl(1'b0, 1'b1, 1'b0);
    u_upstream.lead = 0;
    wait_links(1'b1);
    void'(plan_symbol(1'b1, 160, STYLE_RANDOM, STYLE_RANDOM, 0));
    void'(plan_symbol(1'b0, 160, STYLE_RANDOM, STYLE_RANDOM, 0));
    void'(plan_symbol(1'b0, 160, STYLE_RANDOM, STYLE_RANDOM, 0));

    // the antenna source waits at a symbol start until the upstream node leads by a full buffer
    wait_source_at(0, 100);
    u_upstream.lead = 200;
    u_source.hold = 1'b1;
    peak_lead = 0;
    while (peak_lead < 127 && u_source.g < 2) begin
      @(posedge core_clk);
      if (u_upstream.seq - local_position > peak_lead) begin
        peak_lead = u_upstream.seq - local_position;
      end
      if (u_source.g == 1 && cycle > u_source.symbol_start_cycle[0] + 4000) begin
        break;
      end
    end
    // Symbol 0 is the restart's first and may have met a newer upstream start, which sets slip. It
    // is all admitted by now, so the bit is cleared before symbol 1 runs.
    reg_write(ADDR_STATUS, 32'h1);
    u_source.hold = 1'b0;
    wait_source_at(1, 100);
    $display("upstream lead reached %0d subcarriers, %0d credits outstanding at most", peak_lead, up_balance_peak);
    if (peak_lead < 127) begin
      fail($sformatf("bench: upstream lead reached only %0d subcarriers", peak_lead));
    end
    u_upstream.lead = 0;

    // late upstream
    wait_source_at(2, 10);
    u_upstream.hold = 1'b1;
    core_cycles(300);
    u_upstream.hold = 1'b0;

    // no downstream credits for a while
    wait_source_at(2, 60);
    u_downstream.stall = 1'b1;
    core_cycles(500);
    u_downstream.stall = 1'b0;
    drain();
    check_up_credits_returned();
    check_status(32'h0000_0000, 32'h0000_0021, "sticky bits after a clean run");
  endtask

  // upstream symbols one short, one long, one without up_sym, and an up_sym inside a subcarrier
  task automatic run_slip();
    int g;
    watchdog_cycles = 12000;
    bring_up();
    write_weights(0, 0, STYLE_RANDOM);
    config_write(ADDR_SYMBOL_LEN, 32'd21);
    set_ctrl(1'b0, 1'b1, 1'b0);
    u_upstream.lead = 12;
    max_drift = 24;
    wait_links(1'b1);
    for (int i = 0; i < 16; i++) begin
      g = plan_symbol(i == 0, (i == 14) ? 1 : 21, STYLE_RANDOM, STYLE_RANDOM, 0);
    end
    ups[14].length = 0;
    ups[2].length = 20;
    ups[4].length = 22;
    ups[7].mark = 1'b0;
    u_upstream.stray_g = 11;

    clear_restart_slip();
    wait_source_at(2, 2);
    check_status(32'h0, 32'h1, "slip before any fault");
    wait_source_at(3, 10);
    check_status(32'h1, 32'h1, "slip after a short upstream symbol");
    reg_write(ADDR_STATUS, 32'h1);
    check_status(32'h0, 32'h1, "slip cleared");
    wait_source_at(5, 10);
    check_status(32'h1, 32'h1, "slip after a long upstream symbol");
    reg_write(ADDR_STATUS, 32'h1);
    wait_source_at(6, 10);
    check_status(32'h0, 32'h1, "slip cleared");
    wait_source_at(8, 8);
    check_status(32'h1, 32'h1, "slip after an upstream symbol without up_sym");
    reg_write(ADDR_STATUS, 32'h1);
    check_status(32'h0, 32'h1, "slip cleared");
    wait_source_at(12, 10);
    check_status(32'h1, 32'h1, "slip after an up_sym inside a subcarrier");
    reg_write(ADDR_STATUS, 32'h1);
    check_status(32'h0, 32'h1, "slip cleared");
    wait_source_at(15, 10);
    check_status(32'h1, 32'h1, "slip after a lost upstream symbol");
    reg_write(ADDR_STATUS, 32'h1);
    drain();
    check_up_credits_returned();
    check_status(32'h0, 32'h1, "slip after the last fault was cleared");
  endtask

  // AHB traffic while the core is in reset, then an access at the first fabric edge after it
  task automatic ahb_during_core_reset(int hold_cycles);
    logic [31:0] value;
    bit error;
    int status_id;
    int weight_id;
    longint start;
    // two row-closing writes back to back, the second waiting for the first row as the core enters reset
    for (int antenna = 0; antenna < 7; antenna++) begin
      weight_id = u_ahb.post(weight_address(0, 14, 0, antenna), 1'b1, 32'(antenna), EXPECT_OKAY);
    end
    weight_id = u_ahb.post(weight_address(0, 14, 0, 7), 1'b1, 32'h0000_0007, EXPECT_EITHER);
    weight_id = u_ahb.post(weight_address(0, 14, 0, 15), 1'b1, 32'h0000_000F, EXPECT_EITHER);
    while (!(u_ahb.data_active && u_ahb.data_cmd.id == weight_id)) begin
      @(posedge fabric_clk);
    end
    core_reset_assert(hold_cycles);
    start = cycle;
    while (!u_ahb.done[weight_id]) begin
      @(posedge fabric_clk);
    end
    fabric_cycles(8);
    ahb(weight_address(0, 15, 0, 0), 1'b1, 32'h1234_5678, EXPECT_ERROR, error, value);
    ahb(ADDR_BEAM_MASK, 1'b1, 32'h0000_0001, EXPECT_ERROR, error, value);
    reg_check(ADDR_CTRL, ctrl_value(fabric_cfg), 32'hFFFF_FFFF, "during a core reset");
    reg_check(ADDR_BEAM_MASK, beam_mask_readback(fabric_cfg.beam_mask), 32'hFFFF_FFFF, "during a core reset");
    check_status(32'h2, 32'h12, "core in reset, bank 0");
    ahb(ADDR_STATUS, 1'b1, 32'h0000_0001, EXPECT_OKAY, error, value);
    while (cycle < start + hold_cycles) begin
      @(posedge core_clk);
    end
    post_for_first_edge(weight_address(0, 15, 0, 1), 1'b1, 32'h0BAD_CAFE, EXPECT_ERROR, weight_id);
    core_rst_n = 1'b1;
    $display("[cycle %0d] core reset released", cycle);
    status_id = u_ahb.post(ADDR_STATUS, 1'b0, '0, EXPECT_OKAY);
    while (!u_ahb.done[status_id]) begin
      @(posedge fabric_clk);
    end
    if (u_ahb.read_data[status_id][4] !== 1'b0) begin
      fail("STATUS.bank_in_use is not 0 after a core reset");
    end
    reg_check(ADDR_BEAM_MASK, beam_mask_readback(fabric_cfg.beam_mask), 32'hFFFF_FFFF, "after a core reset");
  endtask

  // core reset alone: mid-slot at a random phase, at a slot end with upstream leading, in a head node,
  // at a slot end with the upstream node 120 subcarriers ahead, and in an idle node whose upstream
  // neighbour sends the slot start just ahead of it and then falls behind
  task automatic run_core_reset();
    int g;
    int slot_sizes[5] = '{6, 3, 14, 3, 2};
    watchdog_cycles = 40000;
    bring_up();
    write_weights(0, 0, STYLE_RANDOM);
    write_weights(1, 0, STYLE_RANDOM);
    config_write(ADDR_SYMBOL_LEN, 32'd32);
    set_ctrl(1'b0, 1'b1, 1'b1);
    u_upstream.delay = 40;
    u_downstream.delay = 40;
    u_upstream.lead = 12;
    max_drift = 16;
    wait_links(1'b1);
    foreach (slot_sizes[i]) begin
      for (int j = 0; j < slot_sizes[i]; j++) begin
        g = plan_symbol(j == 0, 32, STYLE_RANDOM, STYLE_RANDOM, 0);
      end
    end

    // A slot on bank 1 that has already chosen bank 0 for the next one, reset in its second symbol. The
    // next slot start is far enough away that the upstream node sends it after the link is back up.
    wait_source_at(0, 5);
    set_ctrl(1'b0, 1'b1, 1'b0);
    wait_source_at(1, $urandom_range(29, 2));
    ahb_during_core_reset(160);
    wait_source_at(7, 10);
    check_status(32'h0, 32'h10, "bank in use after the reset");
    set_ctrl(1'b0, 1'b1, 1'b1);

    // the shortest reset, near the end of a slot, with the next slot's first symbol already upstream
    wait_source_at(8, 26);
    while (u_upstream.g < 9) begin
      @(posedge core_clk);
    end
    core_reset(32);

    // chain head from the third slot on, with the upstream node still sending, then reset
    wait_source_at(22, 3);
    set_ctrl(1'b1, 1'b1, 1'b0);
    wait_source_at(24, $urandom_range(29, 2));
    core_reset($urandom_range(80, 32));
    drain(4000);
    check_up_credits_returned();
    check_status(32'h0, 32'h2, "core out of reset");

    restart_with_upstream_lead();
    check_up_credits_returned();

    restart_with_upstream_lag();
    check_up_credits_returned();
  endtask

  // subcarriers of local symbol g checked at the downstream port
  function automatic int subcarriers_out(int g);
    int count;
    count = 0;
    foreach (u_scoreboard.done_symbol[i]) begin
      count += (u_scoreboard.done_symbol[i] == g) ? 1 : 0;
    end
    return count;
  endfunction

  // The upstream node leads by 120 subcarriers, and the core is reset near the end of a slot. The
  // upstream start of the next slot has gone by when the local input restarts there, so that symbol
  // adds zero, and from symbol 1 on each symbol pairs with the upstream symbol of its own index.
  // Chain-head mode ends at the first slot start, so the same holds for the first slot.
  task automatic restart_with_upstream_lead();
    int first;
    int restart;
    int ahead;
    int waited;
    int g;
    config_write(ADDR_SYMBOL_LEN, 32'd216);
    set_ctrl(1'b0, 1'b1, 1'b0);
    u_upstream.lead = 120;
    max_drift = 0;
    u_source.hold = 1'b1;
    first = plan_symbol(1'b1, 216, STYLE_RANDOM, STYLE_RANDOM, 0);
    g = plan_symbol(1'b0, 216, STYLE_RANDOM, STYLE_RANDOM, 0);
    g = plan_symbol(1'b0, 216, STYLE_RANDOM, STYLE_RANDOM, 0);
    restart = plan_symbol(1'b1, 216, STYLE_RANDOM, STYLE_RANDOM, 0);
    g = plan_symbol(1'b0, 216, STYLE_RANDOM, STYLE_RANDOM, 0);
    g = plan_symbol(1'b0, 216, STYLE_RANDOM, STYLE_RANDOM, 0);
    loc[first].expect_up = 0;
    loc[first + 1].expect_up = 1;
    loc[restart].expect_up = 0;
    loc[restart + 1].expect_up = 1;
    loc[restart + 2].expect_up = 1;

    // Both nodes send one subcarrier in eight cycles, so the upstream node gets ahead only while the
    // antenna source waits at the first slot start.
    waited = 0;
    while (u_upstream.seq - local_position < 120 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    u_source.hold = 1'b0;

    wait_source_at(restart - 1, 200);
    ahead = u_upstream.seq - local_position;
    $display("[cycle %0d] upstream node %0d subcarriers ahead, at symbol %0d subcarrier %0d", cycle, ahead,
             u_upstream.g, u_upstream.k);
    if (ahead < 110 || u_upstream.g != restart) begin
      fail($sformatf("bench: the upstream node leads by %0d subcarriers at symbol %0d, expected about 120 in symbol %0d",
                     ahead, u_upstream.g, restart));
    end
    core_reset(40);
    drain(4000);

    if (subcarriers_out(first + 1) != 216) begin
      fail($sformatf("%0d of 216 subcarriers of the paired symbol before the reset came out", subcarriers_out(first + 1)));
    end
    for (int i = 0; i < 3; i++) begin
      if (subcarriers_out(restart + i) != 216) begin
        fail($sformatf("restart symbol %0d: %0d of 216 subcarriers came out", i, subcarriers_out(restart + i)));
      end
    end
    $display("restart with the upstream node %0d subcarriers ahead: symbol 0 checked as zero, symbols 1 and 2 as paired",
             ahead);
  endtask

  // cycle in which the first word of each planned upstream symbol reached up_*
  longint up_start_at_port[MAX_SYMBOLS];

  always @(posedge core_clk) begin
    if (up_valid === 1'b1 && up_sym === 1'b1 && up_meta_g >= 0 && up_meta_k == 0 && up_meta_p == 0) begin
      up_start_at_port[up_meta_g] = cycle;
    end
  end

  // The upstream start of the restart slot reaches the port a few cycles before the local input takes
  // its slot start, so the receiver drops it and synchronizes on the upstream start of symbol 1. The
  // upstream node then falls tens of subcarriers behind, so that start meets a local subcarrier in the
  // middle of symbol 1 and the rest of the upstream symbol is discarded. Symbols 0 and 1 add zero, and
  // symbols 2 and 3 pair.
  task automatic restart_with_upstream_lag();
    int length;
    int restart;
    int g;
    int lag;
    int early;
    int waited;
    longint word_cycle;
    longint slot_cycle;
    longint lag_cycles;

    length = 96;
    config_write(ADDR_SYMBOL_LEN, 32'(length));
    u_upstream.lead = 0;
    max_drift = 0;
    u_source.hold = 1'b1;
    restart = plan_symbol(1'b1, length, STYLE_RANDOM, STYLE_RANDOM, 0);
    for (int i = 1; i < 4; i++) begin
      g = plan_symbol(1'b0, length, STYLE_RANDOM, STYLE_RANDOM, 0);
    end
    for (int i = 0; i < 4; i++) begin
      loc[restart + i].expect_up = (i < 2) ? 0 : 1;
      up_start_at_port[restart + i] = -1;
    end

    // Both streams stand at the restart slot start, and a lead of 0 keeps the upstream node there.
    if (u_upstream.seq != local_position) begin
      fail($sformatf("bench: upstream node at subcarrier %0d and antenna source at %0d before the restart",
                     u_upstream.seq, local_position));
    end
    core_reset(40);
    wait_links(1'b1);
    reg_write(ADDR_STATUS, 32'h21);
    waited = 0;
    while (!(ant_ready === 1'b1 && u_upstream.credits >= 2 * num_pairs) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end

    // upstream slot start first, the local one a few cycles after it has arrived
    u_upstream.lead = 1;
    waited = 0;
    while (up_start_at_port[restart] < 0 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    early = $urandom_range(12, 3);
    core_cycles(early);
    u_source.hold = 1'b0;
    wait_source_at(restart, 1);

    // The upstream node keeps lag subcarriers behind the local input until its symbol 1 has started,
    // and may then catch up, or the local input would wait for it forever at symbol 2.
    lag = $urandom_range(56, 20);
    u_upstream.lead = -lag;
    waited = 0;
    while (up_start_at_port[restart + 1] < 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    u_upstream.lead = 12;
    drain(4000);

    // placement, from the port cycles
    word_cycle = up_start_at_port[restart];
    slot_cycle = u_source.symbol_start_cycle[restart];
    $display("restart slot start: upstream word at up_* in cycle %0d, ant_slot beat taken in cycle %0d (%0d cycles later), so the first admission comes %0d or more cycles after the word",
             word_cycle, slot_cycle, slot_cycle - word_cycle, slot_cycle - word_cycle + 1);
    if (word_cycle < 0 || slot_cycle - word_cycle < 4 || slot_cycle - word_cycle > 18) begin
      fail($sformatf("bench: the upstream slot start reached up_* in cycle %0d and the ant_slot beat was taken in cycle %0d, expected 4 to 18 cycles later",
                     word_cycle, slot_cycle));
    end
    lag_cycles = up_start_at_port[restart + 1] - u_source.symbol_start_cycle[restart + 1];
    $display("restart symbol 1: local start taken in cycle %0d, upstream start at up_* in cycle %0d, %0d cycles (%0.1f subcarriers) behind; local symbol 2 taken in cycle %0d",
             u_source.symbol_start_cycle[restart + 1], up_start_at_port[restart + 1], lag_cycles,
             real'(lag_cycles) / 8.0, u_source.symbol_start_cycle[restart + 2]);
    if (up_start_at_port[restart + 1] < 0 || lag_cycles < 8 * 16 ||
        up_start_at_port[restart + 1] + 16 > u_source.symbol_start_cycle[restart + 2]) begin
      fail("bench: the upstream start of symbol 1 did not arrive 16 or more subcarriers into the local symbol 1");
    end

    // outcome: every subcarrier came out, each checked against zero or its partner
    for (int i = 0; i < 4; i++) begin
      if (subcarriers_out(restart + i) != length) begin
        fail($sformatf("restart with a lagging upstream, symbol %0d: %0d of %0d subcarriers came out", i,
                       subcarriers_out(restart + i), length));
      end
    end
    check_status(32'h1, 32'h21, "after the rest of the upstream symbol 1 was discarded");
    $display("restart with the upstream node %0d subcarriers behind at symbol 1: symbols 0 and 1 checked as zero, symbols 2 and 3 as paired",
             lag_cycles / 8);
  endtask

  // fabric reset with a configuration write in flight: the core takes the write exactly when it got OKAY.
  // In the first round an address phase is taken during the reset, in the second one meets the first edge after it.
  task automatic fabric_reset_in_flight(logic [15:0] mask, int amb, int round);
    int id;
    int error_id;
    int first_id;
    config_t written;
    u_source.cfg_request = 1'b1;
    while (!u_source.cfg_grant) begin
      @(posedge core_clk);
    end
    @(posedge fabric_clk);
    id = u_ahb.post(ADDR_BEAM_MASK, 1'b1, {16'h0, mask}, EXPECT_EITHER);
    while (!(u_ahb.done[id] || (round == 0 && u_ahb.data_active && u_ahb.data_cmd.id == id))) begin
      @(posedge fabric_clk);
    end
    fabric_cycles($urandom_range(1, 0));
    #(real'($urandom_range(3999)) / 1000.0);
    fabric_rst_n = 1'b0;
    written = core_cfg;
    written.beam_mask = mask;
    core_cfg_alt = written;
    core_amb = amb;
    fabric_cfg = reset_config();
    $display("[cycle %0d] fabric reset asserted with a write of BEAM_MASK 0x%04h in flight", cycle, mask);

    if (round == 0) begin
      fabric_cycles(3);
      error_id = u_ahb.post(ADDR_CTRL, 1'b0, '0, EXPECT_ERROR);
      fabric_cycles(40);
      #(real'($urandom_range(3999)) / 1000.0);
      fabric_rst_n = 1'b1;
      while (!u_ahb.done[error_id]) begin
        @(posedge fabric_clk);
      end
    end else begin
      fabric_cycles(38);
      post_for_first_edge(ADDR_STATUS, 1'b0, '0, EXPECT_ERROR, first_id);
      fabric_rst_n = 1'b1;
      while (!u_ahb.done[first_id]) begin
        @(posedge fabric_clk);
      end
    end
    while (!u_ahb.done[id]) begin
      @(posedge fabric_clk);
    end
    amb_resolution[amb] = u_ahb.resp_error[id] ? 0 : 1;
    $display("the write caught by the fabric reset got %s", u_ahb.resp_error[id] ? "ERROR" : "OKAY");
    u_source.settle_until = cycle + SETTLE_CYCLES;
    u_source.cfg_request = 1'b0;

    // registers back at reset values, the datapath still on its own configuration
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "after a fabric reset");
    reg_check(ADDR_BEAM_MASK, beam_mask_readback(16'hFFFF), 32'hFFFF_FFFF, "after a fabric reset");
    reg_check(ADDR_GROUP_MASK, 32'h0000_FFFF, 32'hFFFF_FFFF, "after a fabric reset");
    reg_check(ADDR_SYMBOL_LEN, 32'd3456, 32'hFFFF_FFFF, "after a fabric reset");
    check_status(32'h0, 32'h23, "after a fabric reset");
  endtask

  // A fabric reset in traffic with a stray marker taken near its end. A beat taken between the first
  // and second fabric edges after the release must never be reported, and one taken three or more core
  // cycles after the second edge must set framing. The beat's placement is checked as well, because
  // ant_ready low or a beat 0 at the request would move it.
  task automatic fabric_reset_stray_marker(bit late);
    realtime release_time;
    realtime first_edge;
    realtime second_edge;
    longint period_ps;
    longint after_first_ps;
    longint before_second_ps;
    longint after_second_ps;
    longint taken_before;
    int waited;
    string marker;
    string placement;

    marker = "ant_sym";
    placement = "between the first and second fabric edges after the release";
    if (late) begin
      marker = "ant_slot";
      placement = "three or more core cycles after the second fabric edge after the release";
    end
    check_status(32'h0, 32'h21, "before a fabric reset with a stray marker");
    @(posedge fabric_clk);
    #(real'($urandom_range(3999)) / 1000.0);
    fabric_rst_n = 1'b0;
    fabric_cfg = reset_config();
    $display("[cycle %0d] fabric reset asserted, a stray %s to be taken %s", cycle, marker, placement);
    fabric_cycles($urandom_range(40, 32));
    #(real'($urandom_range(3900, 100)) / 1000.0);
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    taken_before = u_source.stray_taken_cycle;
    u_source.stray_on_slot = late;

    @(posedge fabric_clk);
    first_edge = $realtime;
    #0.01;
    u_source.stray_request = !late;
    @(posedge fabric_clk);
    second_edge = $realtime;
    period_ps = longint'(period_ns * 1000.0);
    if (late) begin
      do begin
        @(posedge core_clk);
      end while (longint'(($realtime - second_edge) * 1000.0) < period_ps);
      #0.01;
      u_source.stray_request = 1'b1;
    end

    waited = 0;
    while (u_source.stray_taken_cycle == taken_before && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_source.stray_taken_cycle == taken_before) begin
      fail("bench: the stray marker at the end of the fabric reset was never taken");
      u_source.stray_request = 1'b0;
      return;
    end
    after_first_ps = longint'((u_source.stray_taken_time - first_edge) * 1000.0);
    before_second_ps = longint'((second_edge - u_source.stray_taken_time) * 1000.0);
    after_second_ps = -before_second_ps;
    $display("[cycle %0d] fabric_rst_n rose at %0.3f ns, fabric edges after it at %0.3f and %0.3f ns, stray %s taken in cycle %0d at %0.3f ns, %0.2f core cycles after the first edge and %0.2f after the second",
             cycle, release_time, first_edge, second_edge, marker, u_source.stray_taken_cycle,
             u_source.stray_taken_time, real'(after_first_ps) / real'(period_ps),
             real'(after_second_ps) / real'(period_ps));
    if (!late && (after_first_ps < period_ps || before_second_ps < period_ps)) begin
      fail("bench: the stray beat was not taken at least a core cycle away from both fabric edges");
    end
    if (late && after_second_ps < 3 * period_ps) begin
      fail("bench: the stray beat was taken less than three core cycles after the second fabric edge");
    end

    // the slave serves from the fourth edge, and the status crossing takes a few fabric cycles
    fabric_cycles(20);
    if (late) begin
      check_status(32'h20, 32'h21, "stray marker taken after the end of a fabric reset reached the core");
      reg_write(ADDR_STATUS, 32'h20);
      check_status(32'h0, 32'h21, "framing cleared");
    end else begin
      check_status(32'h0, 32'h21, "stray marker taken before the second fabric edge after a fabric reset");
    end
  endtask

  task automatic run_fabric_reset();
    int g;
    int transfers;
    int amb;
    logic [15:0] mask;
    watchdog_cycles = 18000;
    bring_up();
    write_weights(0, 0, STYLE_RANDOM);
    config_write(ADDR_SYMBOL_LEN, 32'd32);
    config_write(ADDR_BEAM_MASK, 32'h0000_F0F3);
    set_ctrl(1'b0, 1'b1, 1'b0);
    transfers = 3;
    wait_links(1'b1);
    for (int i = 0; i < 16; i++) begin
      g = plan_symbol(i == 0, 32, STYLE_RANDOM, STYLE_RANDOM, 0);
    end
    // an upstream symbol one short before each reset leaves the core's slip toggle at 1
    ups[1].length = 31;
    ups[6].length = 31;

    for (int round = 0; round < 2; round++) begin
      // the request toggle stands at the parity of the snapshots sent so far
      if (transfers % 2 != round) begin
        config_write(ADDR_SYMBOL_LEN, 32'd32);
        transfers++;
      end
      $display("fabric reset with the request toggle at %0d", transfers % 2);
      mask = 16'($urandom_range(16'hFFFF, 1)) | 16'h0101;
      wait_source_at(2 + 5 * round, 2);
      check_status(32'h1, 32'h1, "slip before the fabric reset");
      wait_source_at(2 + 5 * round, 8);
      amb = amb_count;
      amb_count++;
      fabric_reset_in_flight(mask, amb, round);
      transfers += amb_resolution[amb];

      // software sets the register file up again, ending with CTRL
      wait_source_at(4 + 5 * round, 4);
      config_write(ADDR_BEAM_MASK, {16'h0, 16'($urandom_range(16'hFFFF, 1))});
      config_write(ADDR_SYMBOL_LEN, 32'd32);
      set_ctrl(1'b0, 1'b1, 1'b0);
      transfers += 3;
    end

    // two more fabric resets with no register write after them, so the datapath keeps its configuration
    wait_source_at(10, 4);
    reg_write(ADDR_STATUS, 32'h21);
    wait_source_at(10, 16);
    fabric_reset_stray_marker(1'b0);
    wait_source_at(12, 16);
    fabric_reset_stray_marker(1'b1);
    drain();
    check_up_credits_returned();
  endtask

  // both neighbours reset and released at different times over a 40-cycle link
  task automatic run_neighbour_reset();
    int g;
    int waited;
    int long_symbol;
    int slot_sizes[4] = '{2, 14, 3, 3};
    watchdog_cycles = 18000;
    bring_up();
    write_weights(0, 0, STYLE_RANDOM);
    config_write(ADDR_SYMBOL_LEN, 32'd32);
    set_ctrl(1'b0, 1'b1, 1'b0);
    u_upstream.delay = 40;
    u_downstream.delay = 40;
    u_upstream.lead = 10;
    wait_links(1'b1);
    foreach (slot_sizes[i]) begin
      for (int j = 0; j < slot_sizes[i]; j++) begin
        g = plan_symbol(j == 0, 32, STYLE_RANDOM, STYLE_RANDOM, 0);
      end
    end

    // upstream first, then downstream; the upstream node comes back at the next slot start
    wait_source_at(4, 5);
    $display("[cycle %0d] upstream neighbour reset", cycle);
    u_upstream.online_request = 1'b0;
    core_cycles(32);
    u_upstream.online_request = 1'b1;
    core_cycles(80);
    check_status(32'h8, 32'hC, "upstream link down, downstream up");
    core_cycles($urandom_range(250, 100));
    $display("[cycle %0d] downstream neighbour reset", cycle);
    u_downstream.online_request = 1'b0;
    core_cycles(32);
    u_downstream.online_request = 1'b1;
    core_cycles(80);
    check_status(32'h0, 32'h8, "downstream link down");

    // downstream alone
    wait_source_at(17, 5);
    $display("[cycle %0d] downstream neighbour reset", cycle);
    u_downstream.online_request = 1'b0;
    core_cycles($urandom_range(60, 32));
    u_downstream.online_request = 1'b1;

    // The upstream node comes back after the local stream has begun the next slot and resumes at that
    // slot's start, so the receiver finds a symbol start that the local one has passed.
    wait_source_at(18, 0);
    $display("[cycle %0d] upstream neighbour reset, coming back late", cycle);
    u_upstream.resume_late = 1'b1;
    u_upstream.online_request = 1'b0;
    core_cycles(32);
    u_upstream.online_request = 1'b1;
    drain(5000);
    check_up_credits_returned();
    $display("downstream buffer peak %0d words, %0d link-ups; upstream credits peak %0d", u_downstream.occupancy_peak,
             u_downstream.link_ups, u_upstream.credits_peak);
    if (dn_stop_checked != 2) begin
      fail($sformatf("bench: %0d downstream link drops met offered beats, expected 2", dn_stop_checked));
    end

    // A faulty downstream node returns 24 credits more than the depth (1024 words at 16 tiles) after
    // a restart, while the node is idle, and then frees nothing. The node holds no more credits than
    // the depth, so it sends that many words of a longer symbol and stops.
    long_symbol = up_depth_max / num_pairs + 8;
    config_write(ADDR_SYMBOL_LEN, 32'(long_symbol));
    $display("[cycle %0d] downstream neighbour reset, returning %0d credits", cycle, u_downstream.depth + 24);
    u_downstream.extra_credits = 24;
    u_downstream.stall = 1'b1;
    u_downstream.online_request = 1'b0;
    core_cycles(32);
    u_downstream.online_request = 1'b1;
    waited = 0;
    while (dut_dn_link && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    wait_links(1'b1);
    waited = 0;
    while (dn_epoch_credits < u_downstream.depth + 24 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    core_cycles(8);
    g = plan_symbol(1'b1, long_symbol, STYLE_RANDOM, STYLE_RANDOM, 0);
    wait_source_at(g, long_symbol - 16);
    core_cycles(600);
    if (dn_epoch_words != up_depth_max || dn_epoch_credits != u_downstream.depth + 24) begin
      fail($sformatf("downstream: %0d words sent on %0d credits from a stalled receiver, expected %0d words",
                     dn_epoch_words, dn_epoch_credits, up_depth_max));
    end
    u_downstream.stall = 1'b0;
    drain();
    check_up_credits_returned();
  endtask

  // saturation at both rails, then chain-head mode with mask changes at symbol starts
  task automatic run_head_saturate();
    int g;
    watchdog_cycles = 16000;
    bring_up();
    write_weights(0, 0, STYLE_RANDOM);
    write_weights(1, 0, STYLE_EXTREME);
    config_write(ADDR_SYMBOL_LEN, 32'd24);
    set_ctrl(1'b0, 1'b1, 1'b0);
    u_upstream.lead = 40;
    wait_links(1'b1);
    // the restart's first symbol adds zero, so the rails come in the second
    g = plan_symbol(1'b1, 24, STYLE_SMALL, STYLE_RANDOM, 0);
    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RAILS, 0);
    for (int i = 0; i < 4; i++) begin
      g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
    end
    g = plan_symbol(1'b1, 24, STYLE_EXTREME, STYLE_ZERO, 0);
    g = plan_symbol(1'b0, 24, STYLE_SMALL, STYLE_ZERO, 0);

    wait_source_at(1, 5);
    set_ctrl(1'b1, 1'b1, 1'b0);
    wait_source_at(2, 5);
    config_write(ADDR_BEAM_MASK, 32'h0000_8421);
    wait_source_at(3, 5);
    config_write(ADDR_GROUP_MASK, 32'h0000_FFFE);
    wait_source_at(4, 5);
    config_write(ADDR_GROUP_MASK, 32'h0000_FFFF);
    config_write(ADDR_BEAM_MASK, 32'h0000_7FFE);
    wait_source_at(5, 5);
    set_ctrl(1'b1, 1'b1, 1'b1);
    drain();
    check_up_credits_returned();
    $display("saturated words expected: %0d at the high rail, %0d at the low rail", saturated_high, saturated_low);
    if (saturated_high == 0 || saturated_low == 0) begin
      fail("bench: the run did not reach both saturation rails");
    end
  endtask

  // every register, transfer sizes, unmapped and weight reads, bursts, the staging line and a short symbol
  task automatic run_registers();
    logic [31:0] value;
    bit error;
    int id;
    int ids[8];
    logic [15:0] unmapped[6] = '{16'h0018, 16'h001C, 16'h0040, 16'h0100, 16'h4000, 16'h7FFC};
    logic [15:0] weight_reads[3] = '{16'h8000, 16'hC3FC, 16'hFFFC};
    logic [31:0] patterns[4] = '{32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000, 32'h1234_5A5B};
    int g;
    watchdog_cycles = 14000;
    bring_up();

    // read and write
    reg_write(ADDR_CTRL, 32'h0000_0005);
    reg_check(ADDR_CTRL, 32'h0000_0005);
    reg_write(ADDR_CTRL, 32'hFFFF_FFF8);
    reg_check(ADDR_CTRL, 32'h0000_0000, 32'hFFFF_FFFF, "reserved bits");
    reg_write(ADDR_BEAM_MASK, 32'hA5A5_5A5A);
    reg_check(ADDR_BEAM_MASK, beam_mask_readback(16'h5A5A));
    reg_write(ADDR_BEAM_MASK, 32'hFFFF_FFFF);
    reg_check(ADDR_BEAM_MASK, beam_mask_readback(16'hFFFF));
    reg_write(ADDR_GROUP_MASK, 32'h1234_8001);
    reg_check(ADDR_GROUP_MASK, 32'h0000_8001);
    reg_write(ADDR_GROUP_MASK, 32'hFFFF_FFFF);
    reg_check(ADDR_GROUP_MASK, 32'h0000_FFFF);
    reg_write(ADDR_SYMBOL_LEN, 32'hFFFF_F0F0);
    reg_check(ADDR_SYMBOL_LEN, 32'h0000_00F0);
    foreach (patterns[i]) begin
      reg_write(ADDR_BEAM_MASK, patterns[i]);
      reg_check(ADDR_BEAM_MASK, beam_mask_readback(patterns[i][15:0]));
      reg_write(ADDR_GROUP_MASK, patterns[i]);
      reg_check(ADDR_GROUP_MASK, {16'h0, patterns[i][15:0]});
      reg_write(ADDR_SYMBOL_LEN, patterns[i]);
      reg_check(ADDR_SYMBOL_LEN, {20'h0, patterns[i][11:0]});
      reg_write(ADDR_CTRL, patterns[i] & 32'hFFFF_FFFD);
      reg_check(ADDR_CTRL, {29'h0, patterns[i][2], 1'b0, patterns[i][0]});
    end
    reg_write(ADDR_BEAM_MASK, 32'hFFFF_FFFF);
    reg_write(ADDR_GROUP_MASK, 32'hFFFF_FFFF);
    reg_write(ADDR_SYMBOL_LEN, 32'h0000_00F0);
    reg_write(ADDR_CTRL, 32'h0000_0000);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(32'h0, 32'hFFFF_FFE3, "after writing ones");
    ahb(ADDR_PARAM, 1'b1, 32'h0, EXPECT_EITHER, error, value);
    reg_check(ADDR_PARAM, {16'h0, 8'((NUM_TILES + 1) / 2), 3'b0, 5'(NUM_TILES)}, 32'hFFFF_FFFF, "after a write");

    // transfer sizes other than 32 bits
    for (int size = 0; size < 2; size++) begin
      ahb(ADDR_CTRL, 1'b0, '0, EXPECT_ERROR, error, value, 3'(size));
      ahb(ADDR_GROUP_MASK, 1'b1, 32'h0000_0000, EXPECT_ERROR, error, value, 3'(size));
      ahb(weight_address(0, 15, 0, 2), 1'b1, 32'h0, EXPECT_ERROR, error, value, 3'(size));
    end
    reg_check(ADDR_GROUP_MASK, 32'h0000_FFFF, 32'hFFFF_FFFF, "after narrow writes");

    // unmapped addresses and weight reads
    foreach (unmapped[i]) begin
      ahb(unmapped[i], 1'b0, '0, EXPECT_ERROR, error, value);
      ahb(unmapped[i], 1'b1, 32'hFFFF_FFFF, EXPECT_ERROR, error, value);
    end
    foreach (weight_reads[i]) begin
      ahb(weight_reads[i], 1'b0, '0, EXPECT_ERROR, error, value);
    end

    // bursts with SEQ and BUSY, between transfers to the other slave that add wait states
    u_ahb.other_wait_max = 3;
    id = u_ahb.post(16'h1000, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b10, 3'd0, 1'b1);
    ids[0] = u_ahb.post(ADDR_CTRL, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b10, 3'b011);
    ids[1] = u_ahb.post(ADDR_BEAM_MASK, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b11, 3'b011);
    ids[2] = u_ahb.post(ADDR_GROUP_MASK, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b11, 3'b011);
    ids[3] = u_ahb.post(ADDR_SYMBOL_LEN, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b11, 3'b011);
    id = u_ahb.post(16'h1004, 1'b1, 32'h5555_5555, EXPECT_OKAY, 3'd2, 2'b10, 3'd0, 1'b1);
    ids[4] = u_ahb.post(ADDR_SYMBOL_LEN, 1'b1, 32'd240, EXPECT_OKAY, 3'd2, 2'b10, 3'b001);
    id = u_ahb.post(ADDR_STATUS, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b01, 3'b001);
    ids[5] = u_ahb.post(ADDR_STATUS, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b11, 3'b001);
    id = u_ahb.post(ADDR_CTRL, 1'b1, 32'hFFFF_FFFF, EXPECT_OKAY, 3'd2, 2'b00, 3'b000);
    ids[6] = u_ahb.post(ADDR_PARAM, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b10, 3'b000);
    id = u_ahb.post(16'h2000, 1'b0, '0, EXPECT_OKAY, 3'd2, 2'b10, 3'd0, 1'b1);
    while (!u_ahb.done[id]) begin
      @(posedge fabric_clk);
    end
    register_written(ADDR_SYMBOL_LEN, 32'd240);
    if (u_ahb.read_data[ids[0]] !== 32'h0 || u_ahb.read_data[ids[1]] !== beam_mask_readback(16'hFFFF) ||
        u_ahb.read_data[ids[2]] !== 32'h0000_FFFF || u_ahb.read_data[ids[3]] !== 32'h0000_00F0) begin
      fail($sformatf("burst read gave %h %h %h %h", u_ahb.read_data[ids[0]], u_ahb.read_data[ids[1]],
                     u_ahb.read_data[ids[2]], u_ahb.read_data[ids[3]]));
    end
    if (u_ahb.read_data[ids[6]][4:0] !== 5'(NUM_TILES)) begin
      fail("PARAM read after an IDLE transfer gave the wrong value");
    end
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "after an IDLE transfer");
    reg_check(ADDR_SYMBOL_LEN, 32'd240, 32'hFFFF_FFFF, "after a burst write");

    // unaligned addresses
    ahb(16'h0001, 1'b0, '0, EXPECT_ERROR, error, value);
    ahb(16'h0006, 1'b1, 32'h0, EXPECT_ERROR, error, value);
    ahb(16'h800A, 1'b1, 32'h0, EXPECT_ERROR, error, value);

    // A row-closing write right after another waits for the previous row. The line keeps the first
    // row's seven words, so both rows are written; group 2 is not used by the traffic below.
    for (int antenna = 0; antenna < 8; antenna++) begin
      id = u_ahb.post(weight_address(0, 2, 0, antenna), 1'b1, 32'(antenna), EXPECT_OKAY);
    end
    id = u_ahb.post(weight_address(0, 2, 0, 15), 1'b1, 32'h0000_000F, EXPECT_OKAY);
    id = u_ahb.post(weight_address(0, 2, 1, 7), 1'b1, 32'h0000_0017, EXPECT_OKAY);
    while (!u_ahb.done[id]) begin
      @(posedge fabric_clk);
    end

    // weights through the staging line in shuffled order, then a short symbol that ends in group 1
    write_weights(0, 0, STYLE_RANDOM, 1'b1);
    write_weights(0, 1, STYLE_RANDOM, 1'b1);
    set_ctrl(1'b0, 1'b1, 1'b0);
    wait_links(1'b1);
    g = plan_symbol(1'b1, 218, STYLE_RANDOM, STYLE_RANDOM, 0);
    g = plan_symbol(1'b0, 24, STYLE_RANDOM, STYLE_RANDOM, 0);
    clear_restart_slip();
    drain();
    check_status(32'h0, 32'h21, "sticky bits after a short symbol");

    // a slot start without ant_sym, and run cleared in mid-symbol, which stops the input and loses nothing
    g = plan_symbol(1'b1, 40, STYLE_RANDOM, STYLE_RANDOM, 0);
    loc[g].no_sym_marker = 1'b1;
    wait_source_at(g, 12);
    reg_write(ADDR_CTRL, 32'h0000_0000);
    u_source.settle_until = cycle + 64;
    core_cycles(200);
    reg_write(ADDR_CTRL, 32'h0000_0002);
    drain();

    // a marker on a beat other than beat 0 is ignored and flagged
    g = plan_symbol(1'b0, 4, STYLE_RANDOM, STYLE_RANDOM, 0);
    u_source.stray_marker_symbol = g;
    drain();
    check_status(32'h20, 32'h21, "framing after a stray marker");
    reg_write(ADDR_STATUS, 32'h20);
    check_status(32'h0, 32'h20, "framing cleared");

    // subcarriers past SYMBOL_LEN are taken in and dropped
    g = plan_symbol(1'b0, 244, STYLE_RANDOM, STYLE_RANDOM, 0);
    ups[g].length = 240;
    g = plan_symbol(1'b0, 16, STYLE_RANDOM, STYLE_RANDOM, 0);
    drain();
    check_status(32'h20, 32'h21, "framing after a long symbol");
    reg_write(ADDR_STATUS, 32'h20);
    check_up_credits_returned();
  endtask

  // one case of the reference model: files of antenna beats, upstream words, expected words and AHB operations
  // The receiver keeps no upstream word until the restart's first subcarrier is admitted, so the
  // upstream stream waits until that subcarrier's downstream words are out. The next beat follows
  // once the first upstream subcarrier has had time to arrive.
  task automatic restart_subcarrier(string name);
    int first_slot;
    int words;
    int waited;
    first_slot = 0;
    while (first_slot < vector_flags.size() && !vector_flags[first_slot][1]) begin
      first_slot++;
    end
    words = (NUM_TILES + 1) / 2;
    u_source.raw_allowed = first_slot + 8;
    waited = 0;
    while (u_scoreboard.raw_next < words && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_scoreboard.raw_next < words) begin
      fail($sformatf("vectors: case %s gave no downstream words for the restart's first subcarrier", name));
    end
    u_upstream.hold = 1'b0;
    if (vector_up_data.size() != 0) begin
      waited = 0;
      while (u_upstream.raw_next < words && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      core_cycles(16 + 2 * u_upstream.delay);
    end
  endtask

  task automatic run_case(string name, int beats, int up_words, int dn_words, int op_count, bit first);
    int fd;
    int n;
    logic [3:0] flags;
    logic [3:0] index;
    logic [127:0] word;
    logic [63:0] beat_data;
    int op[$];
    int op_beat[$];
    logic [15:0] op_addr[$];
    logic [31:0] op_data[$];
    logic [31:0] op_mask[$];
    int o;
    int id;
    int waited;
    int next_beat;
    string dir;

    dir = {"tests/cases/", name, "/"};
    vector_beat.delete();
    vector_flags.delete();
    vector_up_data.delete();
    vector_up_flags.delete();
    vector_dn_data.delete();
    vector_dn_flags.delete();

    fd = $fopen({dir, "ant.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("vectors: cannot open %sant.hex", dir));
      return;
    end
    while ($fscanf(fd, "%h %h\n", flags, beat_data) == 2) begin
      vector_flags.push_back(flags[1:0]);
      vector_beat.push_back(beat_data);
    end
    $fclose(fd);
    fd = $fopen({dir, "up.hex"}, "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h %h %h\n", flags, index, word) == 3) begin
        vector_up_flags.push_back({flags[0], index});
        vector_up_data.push_back(word);
      end
      $fclose(fd);
    end
    fd = $fopen({dir, "dn.hex"}, "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h %h %h\n", flags, index, word) == 3) begin
        vector_dn_flags.push_back({flags[0], index});
        vector_dn_data.push_back(word);
      end
      $fclose(fd);
    end
    fd = $fopen({dir, "ahb.hex"}, "r");
    if (fd != 0) begin
      logic [3:0] code;
      logic [31:0] at;
      logic [15:0] addr;
      logic [31:0] data;
      logic [31:0] mask;
      while ($fscanf(fd, "%h %h %h %h %h\n", code, at, addr, data, mask) == 5) begin
        op.push_back(int'(code));
        op_beat.push_back(int'(at));
        op_addr.push_back(addr);
        op_data.push_back(data);
        op_mask.push_back(mask);
      end
      $fclose(fd);
    end
    if (vector_beat.size() != beats || vector_up_data.size() != up_words || vector_dn_data.size() != dn_words ||
        op.size() != op_count) begin
      fail($sformatf("vectors: case %s has %0d/%0d/%0d/%0d records, the index says %0d/%0d/%0d/%0d", name,
                     vector_beat.size(), vector_up_data.size(), vector_dn_data.size(), op.size(), beats, up_words,
                     dn_words, op_count));
      return;
    end
    $display("[cycle %0d] vectors: case %s, %0d beats, %0d upstream words, %0d expected words, %0d AHB operations",
             cycle, name, beats, up_words, dn_words, op_count);

    // both clock domains from reset
    if (!first) begin
      #(real'($urandom_range(3999)) / 1000.0);
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      core_reset_asserted();
      fabric_cfg = reset_config();
      core_cfg = reset_config();
      fabric_cycles(40);
      #(real'($urandom_range(3999)) / 1000.0);
      fabric_rst_n = 1'b1;
      core_rst_n = 1'b1;
      fabric_cycles(4);
    end
    raw_mode = 1'b1;
    u_source.raw_next = 0;
    u_source.raw_allowed = 0;
    u_upstream.raw_next = 0;
    u_upstream.hold = 1'b1;
    u_scoreboard.raw_next = 0;
    wait_links(1'b1);

    o = 0;
    next_beat = 0;
    while (next_beat <= beats) begin
      // operations due before this beat, then 64 cycles for a write to reach the core
      if (o < op.size() && op_beat[o] == next_beat) begin
        u_source.raw_allowed = next_beat;
        while (u_source.raw_next < next_beat) begin
          @(posedge core_clk);
        end
        if (next_beat == beats) begin
          waited = 0;
          while (u_scoreboard.raw_next < dn_words && waited < 3000) begin
            @(posedge core_clk);
            waited++;
          end
        end
        while (o < op.size() && op_beat[o] == next_beat) begin
          id = u_ahb.post(op_addr[o], op[o] == 1 || op[o] == 2, op_data[o], op[o] >= 2 ? EXPECT_ERROR : EXPECT_OKAY);
          while (!u_ahb.done[id]) begin
            @(posedge fabric_clk);
          end
          if (op[o] == 0 && !u_ahb.resp_error[id] && ((u_ahb.read_data[id] ^ op_data[o]) & op_mask[o]) != 0) begin
            fail($sformatf("vectors: case %s read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", name,
                           op_addr[o], u_ahb.read_data[id], op_data[o], op_mask[o]));
          end
          if (op[o] == 1 && !u_ahb.resp_error[id]) begin
            register_written(op_addr[o], op_data[o]);
          end
          o++;
        end
        core_cycles(64);
        u_source.settle_until = cycle;
        if (next_beat == 0) begin
          restart_subcarrier(name);
        end
      end
      if (next_beat == beats) begin
        break;
      end
      next_beat = (o < op.size() && op_beat[o] < beats) ? op_beat[o] : beats;
      if (next_beat == 0) begin
        next_beat = beats;
      end
    end
    if (op.size() == 0 || op_beat[0] != 0) begin
      u_upstream.hold = 1'b0;
    end
    u_source.raw_allowed = beats;
    waited = 0;
    while ((u_source.raw_next < beats || u_scoreboard.raw_next < dn_words) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
      if (u_source.raw_next != beats || u_scoreboard.raw_next != dn_words) begin
        waited = (u_source.beats_accepted != 0) ? waited : 0;
      end
    end
    if (u_source.raw_next < beats) begin
      fail($sformatf("vectors: case %s stalled at antenna beat %0d of %0d", name, u_source.raw_next, beats));
    end
    if (u_scoreboard.raw_next < dn_words) begin
      fail($sformatf("vectors: case %s gave %0d of %0d downstream words", name, u_scoreboard.raw_next, dn_words));
    end
    core_cycles(40);
    raw_mode = 1'b0;
  endtask

  task automatic run_vectors();
    int fd;
    string name;
    int tiles;
    int beats;
    int up_words;
    int dn_words;
    int op_count;
    int cases;
    watchdog_cycles = 60000;
    bring_up();
    fd = $fopen("tests/cases/index.txt", "r");
    if (fd == 0) begin
      fail("vectors: cannot open tests/cases/index.txt");
      return;
    end
    cases = 0;
    while ($fscanf(fd, "%s %d %d %d %d %d\n", name, tiles, beats, up_words, dn_words, op_count) == 6) begin
      if (tiles == NUM_TILES) begin
        run_case(name, beats, up_words, dn_words, op_count, cases == 0);
        cases++;
      end
    end
    $fclose(fd);
    if (cases == 0) begin
      fail($sformatf("vectors: no case for %0d tiles", NUM_TILES));
    end
    $display("vectors: %0d cases, %0d words compared", cases, u_scoreboard.words);
  endtask

  initial begin
    #0;
    case (test_name)
      "workload": run_workload();
      "partial_load": run_partial_load();
      "idle": run_idle();
      "gaps": run_gaps();
      "skew": run_skew();
      "slip": run_slip();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "neighbour_reset": run_neighbour_reset();
      "head_saturate": run_head_saturate();
      "registers": run_registers();
      "vectors": run_vectors();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    end_run();
  end
endmodule
