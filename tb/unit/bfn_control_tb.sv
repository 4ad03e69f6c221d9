// Unit testbench of the control block
//
// A pipelined AHB-Lite master and a second slave on the same bus drive the
// block, a datapath model answers weight rows after a chosen delay, and monitors
// check the AHB response shapes, the stability of every row until it is taken,
// and that each configuration change seen in the core is one whole snapshot of
// the register file. The tests cover register access, sizes, errors, the
// staging line, the crossings, status, and each reset alone with writes in
// flight at both toggle parities.

`timescale 1ns/1ps

module bfn_control_tb;

  parameter int NUM_TILES = 16;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] BEAM_MASK = 16'h0004;
  localparam logic [15:0] GROUP_MASK = 16'h0008;
  localparam logic [15:0] SYMBOL_LEN = 16'h000C;
  localparam logic [15:0] STATUS = 16'h0010;
  localparam logic [15:0] PARAM = 16'h0014;
  localparam logic [2:0] WORD = 3'b010;
  localparam logic [15:0] TILE_BITS = 16'((17'd1 << NUM_TILES) - 17'd1);
  localparam int RESET_CYCLES = 40;

  typedef struct packed {
    logic [11:0] symbol_len;
    logic [15:0] group_mask;
    logic [15:0] beam_mask;
    logic        next_bank;
    logic        run;
    logic        chain_head;
  } config_t;

  localparam config_t CONFIG_RESET = '{symbol_len: 12'd3456, group_mask: 16'hFFFF, beam_mask: TILE_BITS,
                                       next_bank: 1'b0, run: 1'b0, chain_head: 1'b0};

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [15:0] address;
    bit [2:0]  size;
    bit [31:0] data;
  } transfer_t;

  typedef struct {
    bit        select;
    bit        write;
    bit [15:0] address;
    bit [2:0]  size;
    bit [31:0] data;
    bit        error;
    bit [31:0] read_data;
    int        waits;
    bit        core_in_reset;
    bit        slip_event;
  } result_t;

  typedef struct {
    bit [9:0]   row;
    bit [255:0] data;
  } row_t;

  // clocks
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  int   seed = 1;
  real  core_offset;

  always #2.0 fabric_clk = ~fabric_clk;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_offset = 0.05 + real'($urandom_range(800)) / 1000.0;
    #(core_offset);
    forever #0.4445 core_clk = ~core_clk;
  end

  // design
  logic         fabric_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = WORD;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         core_reset_n;
  logic         cfg_valid;
  config_t      cfg;
  logic         wrow_valid;
  logic [9:0]   wrow_row;
  logic [255:0] wrow_data;
  logic         wrow_done = 1'b0;
  logic         st_slip = 1'b0;
  logic         st_framing = 1'b0;
  logic         st_up_link_up = 1'b0;
  logic         st_dn_link_up = 1'b0;
  logic         st_bank_in_use = 1'b0;

  bfn_control #(
    .NUM_TILES (NUM_TILES)
  ) dut (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (hsel),
    .ahb_haddr      (haddr),
    .ahb_htrans     (htrans),
    .ahb_hwrite     (hwrite),
    .ahb_hsize      (hsize),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (hwdata),
    .ahb_hready     (hready),
    .ahb_hrdata     (hrdata),
    .ahb_hreadyout  (hreadyout),
    .ahb_hresp      (hresp),
    .core_reset_n   (core_reset_n),
    .cfg_valid      (cfg_valid),
    .cfg_chain_head (cfg.chain_head),
    .cfg_run        (cfg.run),
    .cfg_next_bank  (cfg.next_bank),
    .cfg_beam_mask  (cfg.beam_mask),
    .cfg_group_mask (cfg.group_mask),
    .cfg_symbol_len (cfg.symbol_len),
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

  // failures
  int failures = 0;
  int checks = 0;
  int tests_passed = 0;
  int tests_failed = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  function automatic void expect_equal(string what, logic [255:0] seen, logic [255:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endfunction

  // register file model, and every state it took since the core last agreed
  config_t model = CONFIG_RESET;
  config_t history[$];
  int      history_floor = 0;
  int      config_changes = 0;
  config_t cfg_last;
  bit      cfg_valid_last = 1'b0;

  // The register file returns to its reset values with a fabric reset.
  always @(negedge fabric_rst_n) begin
    model = CONFIG_RESET;
    history.push_back(model);
  end

  // AHB master, with a second slave that answers every transfer not for the block
  transfer_t requests[$];
  result_t   results[$];
  logic      other_ready = 1'b1;
  logic      data_ours = 1'b0;
  bit        address_valid = 1'b0;
  transfer_t address_transfer;
  bit        data_valid = 1'b0;
  transfer_t data_transfer;
  int        data_waits = 0;
  bit        data_core_in_reset = 1'b0;

  assign hready = data_ours ? hreadyout : other_ready;

  always @(posedge fabric_clk) begin
    if (hready) begin
      if (data_valid && data_ours && !hresp && data_transfer.write && data_transfer.address <= SYMBOL_LEN) begin
        model = apply_write(model, data_transfer.address, data_transfer.data);
        history.push_back(model);
      end
      if (data_valid) begin
        results.push_back('{select: data_transfer.select, write: data_transfer.write, address: data_transfer.address, size: data_transfer.size,
                            data: data_transfer.data, error: data_ours && hresp, read_data: hrdata,
                            waits: data_waits, core_in_reset: data_core_in_reset,
                            slip_event: dut.u_status_receiver.slip_event});
      end
      data_valid = address_valid && address_transfer.trans[1];
      data_transfer = address_transfer;
      data_waits = 0;
      data_core_in_reset = dut.core_in_reset;
      data_ours <= address_valid && address_transfer.select && address_transfer.trans[1];
      hwdata <= address_transfer.data;
      if (requests.size() > 0) begin
        address_transfer = requests.pop_front();
        address_valid = 1'b1;
        hsel <= address_transfer.select;
        htrans <= address_transfer.trans;
        hwrite <= address_transfer.write;
        haddr <= address_transfer.address;
        hsize <= address_transfer.size;
      end else begin
        address_valid = 1'b0;
        address_transfer = '{select: 1'b0, trans: 2'b00, write: 1'b0, address: 16'h0, size: WORD, data: 32'h0};
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
    end else if (data_valid) begin
      data_waits++;
    end
  end

  task automatic queue_transfer(bit write, bit [15:0] address, bit [31:0] data, bit [2:0] size = WORD,
                                bit select = 1'b1, bit [1:0] trans = 2'b10);
    requests.push_back('{select: select, trans: trans, write: write, address: address, size: size, data: data});
  endtask

  task automatic wait_bus_idle();
    int timeout = 0;
    while (requests.size() > 0 || address_valid || data_valid) begin
      @(posedge fabric_clk);
      timeout++;
      if (timeout > 5000) begin
        fail("bus did not go idle");
        return;
      end
    end
    @(posedge fabric_clk);
  endtask

  task automatic access(bit write, bit [15:0] address, bit [31:0] data, output result_t result,
                        input bit [2:0] size = WORD);
    results.delete();
    queue_transfer(write, address, data, size);
    wait_bus_idle();
    result = results.pop_front();
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data, bit expect_error = 1'b0);
    result_t result;
    access(1'b1, address, data, result);
    checks++;
    if (result.error != expect_error) begin
      fail($sformatf("write 0x%04h: error %0b, expected %0b", address, result.error, expect_error));
    end
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    result_t result;
    access(1'b0, address, 32'h0, result);
    checks++;
    if (result.error != expect_error) begin
      fail($sformatf("read 0x%04h: error %0b, expected %0b", address, result.error, expect_error));
    end
    data = result.read_data;
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] wanted);
    bit [31:0] data;
    read_register(address, data);
    expect_equal($sformatf("register 0x%04h", address), 256'(data), 256'(wanted));
  endtask

  // AHB response shape of the block
  bit   error_first_seen = 1'b0;
  int   fabric_released_cycles = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_released_cycles = 0;
      error_first_seen = 1'b0;
      if (hreadyout !== 1'b0) begin
        fail("hreadyout high during fabric reset");
      end
    end else begin
      fabric_released_cycles++;
      if (data_ours && hresp && !hreadyout) begin
        error_first_seen = 1'b1;
      end else if (data_ours && hresp && hreadyout) begin
        if (!error_first_seen) begin
          fail("second ERROR cycle without the first");
        end
        error_first_seen = 1'b0;
      end else if (error_first_seen) begin
        fail("first ERROR cycle not followed by the second");
        error_first_seen = 1'b0;
      end
      if (!data_ours && fabric_released_cycles > 4 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("block not ready and OKAY while it has no data phase");
      end
    end
  end

  // No handshake output may stay high once its reset has asserted.
  always @(negedge fabric_rst_n) begin
    #0.001;
    if (hreadyout !== 1'b0) begin
      fail("hreadyout still high after fabric reset asserted");
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (wrow_valid !== 1'b0 || cfg_valid !== 1'b0) begin
      fail("wrow_valid or cfg_valid still high after core reset asserted");
    end
  end

  // datapath model for weight rows
  int   row_delay = 2;
  int   row_count = 0;
  row_t rows_taken[$];
  bit   row_stable_valid = 1'b0;
  row_t row_stable;

  always @(posedge core_clk) begin
    if (wrow_done) begin
      wrow_done <= 1'b0;
      row_count = 0;
      row_stable_valid = 1'b0;
    end else if (wrow_valid) begin
      if (row_stable_valid && (wrow_row !== row_stable.row || wrow_data !== row_stable.data)) begin
        fail("weight row changed before wrow_done");
      end
      row_stable_valid = 1'b1;
      row_stable = '{row: wrow_row, data: wrow_data};
      if (row_count >= row_delay) begin
        wrow_done <= 1'b1;
        rows_taken.push_back('{row: wrow_row, data: wrow_data});
      end else begin
        row_count++;
      end
    end else begin
      row_count = 0;
      row_stable_valid = 1'b0;
    end
    if (!core_rst_n) begin
      wrow_done <= 1'b0;
      row_count = 0;
      row_stable_valid = 1'b0;
    end
  end


  function automatic config_t apply_write(config_t state, bit [15:0] address, bit [31:0] data);
    config_t next = state;
    case (address)
      CTRL: begin
        next.chain_head = data[0];
        next.run = data[1];
        next.next_bank = data[2];
      end
      BEAM_MASK: next.beam_mask = data[15:0] & TILE_BITS;
      GROUP_MASK: next.group_mask = data[15:0];
      SYMBOL_LEN: next.symbol_len = data[11:0];
      default: next = state;
    endcase
    return next;
  endfunction


  // A configuration change in the core must be one whole state of the register
  // file, no older than the last one the core showed.
  always @(posedge core_clk) begin
    if (cfg_valid && (!cfg_valid_last || cfg !== cfg_last)) begin
      int found;
      found = -1;
      for (int index = history.size() - 1; index >= history_floor; index--) begin
        if (history[index] === cfg) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("core configuration 0x%0h is no recent register file state", cfg));
      end else begin
        history_floor = found;
      end
      if (cfg_valid_last) begin
        config_changes++;
      end
    end
    if (!cfg_valid && core_rst_n && core_reset_n && cfg !== CONFIG_RESET && !cfg_valid_last) begin
      fail("core configuration left its reset value while cfg_valid was low");
    end
    cfg_last = cfg;
    cfg_valid_last = cfg_valid;
  end

  // Every capture in the core answers one send of the fabric, so the core
  // never takes more than the fabric sent.
  int config_sends = 0;
  int config_captures = 0;
  int row_sends = 0;
  int row_captures = 0;

  always @(posedge fabric_clk) begin
    config_sends += int'(dut.u_config_sender.send);
    row_sends += int'(dut.u_row_sender.commit);
  end

  always @(posedge core_clk) begin
    config_captures += int'(dut.u_config_receiver.capture);
    row_captures += int'(dut.u_row_receiver.capture);
    if (config_captures > config_sends || row_captures > row_sends) begin
      fail($sformatf("core took %0d snapshots and %0d rows, fabric sent %0d and %0d", config_captures,
                     row_captures, config_sends, row_sends));
      config_captures = config_sends;
      row_captures = row_sends;
    end
  end

  // helpers
  task automatic off_edge_delay();
    #(0.1 + real'($urandom_range(3800)) / 1000.0);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_core_config(string what);
    int timeout = 0;
    while (!(cfg_valid && cfg === model)) begin
      @(posedge core_clk);
      timeout++;
      if (timeout > 400) begin
        fail($sformatf("%s: core configuration 0x%0h, valid %0b, expected 0x%0h", what, cfg, cfg_valid, model));
        return;
      end
    end
    checks++;
  endtask

  task automatic wait_rows(int count, string what);
    int timeout = 0;
    while (rows_taken.size() < count) begin
      @(posedge core_clk);
      timeout++;
      if (timeout > 4000) begin
        fail($sformatf("%s: %0d rows taken, expected %0d", what, rows_taken.size(), count));
        return;
      end
    end
    checks++;
  endtask

  function automatic bit [15:0] weight_address(bit [9:0] row, int offset);
    return {1'b1, row, 3'(offset), 2'b00};
  endfunction

  // Words 0 to 6 in a random order, then word 7.
  task automatic queue_row(bit [9:0] row, bit [255:0] data);
    int order[7];
    foreach (order[index]) begin
      order[index] = index;
    end
    order.shuffle();
    foreach (order[index]) begin
      queue_transfer(1'b1, weight_address(row, order[index]), data[32*order[index]+:32]);
    end
    queue_transfer(1'b1, weight_address(row, 7), data[255:224]);
  endtask

  function automatic bit [255:0] random_row_data();
    bit [255:0] data;
    for (int index = 0; index < 8; index++) begin
      data[32*index+:32] = $urandom();
    end
    return data;
  endfunction

  task automatic check_row(row_t taken, bit [9:0] row, bit [255:0] data, string what);
    expect_equal({what, " row number"}, 256'(taken.row), 256'(row));
    expect_equal({what, " row data"}, taken.data, data);
  endtask

  function automatic bit [31:0] random_config_data(bit [15:0] address);
    case (address)
      CTRL: return $urandom_range(7) | ($urandom() & 32'hFFFF_FFF8);
      SYMBOL_LEN: return $urandom_range(3456, 1) | ($urandom() & 32'hFFFF_F000);
      default: return $urandom();
    endcase
  endfunction

  function automatic bit [15:0] random_config_address();
    bit [15:0] addresses[4] = '{CTRL, BEAM_MASK, GROUP_MASK, SYMBOL_LEN};
    return addresses[$urandom_range(3)];
  endfunction

  task automatic begin_test(string name);
    $display("test %s", name);
    failures = 0;
  endtask

  task automatic end_test(string name);
    if (failures == 0) begin
      tests_passed++;
      $display("test %s passed", name);
    end else begin
      tests_failed++;
      $display("test %s FAILED, %0d failures", name, failures);
    end
  endtask

  // Runs the queued transfers.
  task automatic run_queue();
    results.delete();
    wait_bus_idle();
  endtask

  // tests

  task automatic test_reset_values();
    begin_test("reset_values");
    check_register(CTRL, 32'h0);
    check_register(BEAM_MASK, 32'(TILE_BITS));
    check_register(GROUP_MASK, 32'h0000_FFFF);
    check_register(SYMBOL_LEN, 32'd3456);
    check_register(STATUS, 32'h0);
    check_register(PARAM, {16'd0, 8'((NUM_TILES + 1) / 2), 3'd0, 5'(NUM_TILES)});
    wait_core_config("reset values");
    expect_equal("configuration after power-up", 256'(cfg), 256'(CONFIG_RESET));
    end_test("reset_values");
  endtask

  task automatic test_registers();
    begin_test("registers");
    for (int round = 0; round < 40; round++) begin
      bit [15:0] address = random_config_address();
      bit [31:0] data = random_config_data(address);
      config_t   after = apply_write(model, address, data);
      bit [31:0] wanted;
      case (address)
        CTRL: wanted = {29'd0, after.next_bank, after.run, after.chain_head};
        BEAM_MASK: wanted = 32'(after.beam_mask);
        GROUP_MASK: wanted = 32'(after.group_mask);
        default: wanted = 32'(after.symbol_len);
      endcase
      // write then read the same register back to back
      queue_transfer(1'b1, address, data);
      queue_transfer(1'b0, address, 32'h0);
      run_queue();
      expect_equal("results of a write and a read", 256'(results.size()), 256'd2);
      expect_equal("error of write", 256'(results[0].error), 256'd0);
      expect_equal("waits of write", 256'(results[0].waits), 256'd0);
      expect_equal("waits of read", 256'(results[1].waits), 256'd0);
      expect_equal($sformatf("read after write 0x%04h", address), 256'(results[1].read_data), 256'(wanted));
      if (round % 8 == 7) begin
        wait_core_config("register writes");
      end
    end
    wait_core_config("register writes");

    // read-only registers
    write_register(PARAM, 32'hFFFF_FFFF);
    check_register(PARAM, {16'd0, 8'((NUM_TILES + 1) / 2), 3'd0, 5'(NUM_TILES)});
    write_register(STATUS, 32'h0);
    check_register(STATUS, 32'h0);
    end_test("registers");
  endtask

  task automatic test_sizes();
    bit [31:0] previous;
    begin_test("sizes");
    read_register(CTRL, previous);
    for (int size = 0; size < 8; size++) begin
      result_t result;
      if (size == WORD) begin
        continue;
      end
      access(1'b1, CTRL, 32'h7, result, 3'(size));
      expect_equal($sformatf("error of a size %0d write", size), 256'(result.error), 256'd1);
      access(1'b0, CTRL, 32'h0, result, 3'(size));
      expect_equal($sformatf("error of a size %0d read", size), 256'(result.error), 256'd1);
      access(1'b1, weight_address(10'h0, 0), 32'hDEAD_BEEF, result, 3'(size));
      expect_equal($sformatf("error of a size %0d weight write", size), 256'(result.error), 256'd1);
    end
    check_register(CTRL, previous);

    // unaligned words
    for (int offset = 1; offset < 4; offset++) begin
      write_register(CTRL + 16'(offset), 32'h7, 1'b1);
    end
    check_register(CTRL, previous);
    end_test("sizes");
  endtask

  task automatic test_errors();
    bit [15:0] unmapped[6] = '{16'h0018, 16'h001C, 16'h0020, 16'h0100, 16'h4000, 16'h7FFC};
    bit [31:0] data;
    begin_test("errors");
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF, 1'b1);
      read_register(unmapped[index], data, 1'b1);
    end
    read_register(weight_address(10'h155, 3), data, 1'b1);
    read_register(weight_address(10'h3FF, 7), data, 1'b1);

    // errors between OKAY transfers, back to back
    queue_transfer(1'b1, CTRL, 32'h1);
    queue_transfer(1'b0, 16'h0018, 32'h0);
    queue_transfer(1'b0, CTRL, 32'h0);
    queue_transfer(1'b0, weight_address(10'h0, 0), 32'h0);
    queue_transfer(1'b1, SYMBOL_LEN, 32'd216);
    queue_transfer(1'b0, SYMBOL_LEN, 32'h0);
    run_queue();
    expect_equal("results of the mixed sequence", 256'(results.size()), 256'd6);
    expect_equal("mixed 0", 256'(results[0].error), 256'd0);
    expect_equal("mixed 1", 256'(results[1].error), 256'd1);
    expect_equal("mixed 2", 256'({results[2].error, results[2].read_data[2:0]}), 256'({1'b0, model.next_bank,
                 model.run, model.chain_head}));
    expect_equal("mixed 3", 256'(results[3].error), 256'd1);
    expect_equal("mixed 4", 256'(results[4].error), 256'd0);
    expect_equal("mixed 5", 256'({results[5].error, results[5].read_data}), 256'({1'b0, 32'd216}));
    expect_equal("error waits", 256'(results[1].waits), 256'd1);

    // idle and busy transfers, and transfers for the other slave
    queue_transfer(1'b1, CTRL, 32'h0, WORD, 1'b1, 2'b00);
    queue_transfer(1'b1, CTRL, 32'h0, WORD, 1'b1, 2'b01);
    queue_transfer(1'b1, CTRL, 32'h0, WORD, 1'b0, 2'b10);
    queue_transfer(1'b0, CTRL, 32'h0);
    run_queue();
    expect_equal("results of idle, busy and other", 256'(results.size()), 256'd2);
    expect_equal("CTRL after idle, busy and other", 256'(results[1].read_data[2:0]),
                 256'({model.next_bank, model.run, model.chain_head}));
    wait_core_config("errors");
    end_test("errors");
  endtask

  task automatic test_staging();
    bit [255:0] data[4];
    bit [9:0]   row[4];
    int         base;
    begin_test("staging");

    // one row, words in a random order
    rows_taken.delete();
    data[0] = random_row_data();
    row[0] = 10'($urandom());
    queue_row(row[0], data[0]);
    run_queue();
    wait_rows(1, "single row");
    check_row(rows_taken[0], row[0], data[0], "single");
    foreach (results[index]) begin
      expect_equal("waits of a single row", 256'(results[index].waits), 256'd0);
    end

    // a slow datapath: the next row stages at once, its word 7 waits
    rows_taken.delete();
    row_delay = 300;
    for (int index = 0; index < 4; index++) begin
      data[index] = random_row_data();
      row[index] = 10'($urandom());
      queue_row(row[index], data[index]);
    end
    run_queue();
    wait_rows(4, "slow rows");
    for (int index = 0; index < 4; index++) begin
      check_row(rows_taken[index], row[index], data[index], "slow");
    end
    for (int index = 0; index < 4; index++) begin
      for (int word = 0; word < 8; word++) begin
        base = 8 * index + word;
        if (word == 7 && index >= 2) begin
          checks++;
          if (results[base].waits == 0) begin
            fail($sformatf("word 7 of row %0d did not wait for the previous row", index));
          end
        end else if (word < 7) begin
          expect_equal("waits of a staging word", 256'(results[base].waits), 256'd0);
        end
      end
    end

    // the same word 7 twice, back to back
    rows_taken.delete();
    row_delay = 0;
    data[0] = random_row_data();
    queue_row(row[0], data[0]);
    queue_transfer(1'b1, weight_address(row[0], 7), data[0][255:224]);
    run_queue();
    wait_rows(2, "repeated word 7");
    check_row(rows_taken[0], row[0], data[0], "first of a repeated row");
    check_row(rows_taken[1], row[0], data[0], "second of a repeated row");

    // two word 7 writes back to back behind a slow row: the second must wait
    rows_taken.delete();
    row_delay = 300;
    for (int index = 0; index < 2; index++) begin
      data[index] = random_row_data();
      row[index] = 10'($urandom());
      queue_row(row[index], data[index]);
    end
    data[2] = data[1];
    data[2][255:224] = ~data[1][255:224];
    queue_transfer(1'b1, weight_address(row[1], 7), data[2][255:224]);
    run_queue();
    wait_rows(3, "word 7 twice behind a slow row");
    check_row(rows_taken[0], row[0], data[0], "slow row");
    check_row(rows_taken[1], row[1], data[1], "first word 7");
    check_row(rows_taken[2], row[1], data[2], "second word 7");
    checks++;
    if (results[16].waits == 0) begin
      fail("the second of two word 7 writes did not wait");
    end
    row_delay = 2;
    end_test("staging");
  endtask

  task automatic test_config_crossing();
    int changes_before;
    begin_test("config_crossing");
    changes_before = config_changes;
    for (int round = 0; round < 60; round++) begin
      bit [15:0] address = random_config_address();
      queue_transfer(1'b1, address, random_config_data(address));
      if ($urandom_range(3) == 0) begin
        queue_transfer(1'b0, STATUS, 32'h0);
      end
    end
    run_queue();
    wait_core_config("burst of writes");
    checks++;
    if (config_changes - changes_before > 60) begin
      fail("more snapshots arrived than writes were made");
    end

    // writes spaced wider than a handshake, each seen in the core
    for (int round = 0; round < 6; round++) begin
      write_register(GROUP_MASK, 32'(16'h1111 * (round + 1)));
      wait_core_config("spaced writes");
    end
    end_test("config_crossing");
  endtask

  task automatic pulse_slip();
    @(posedge core_clk);
    st_slip <= 1'b1;
    @(posedge core_clk);
    st_slip <= 1'b0;
  endtask

  task automatic pulse_framing_twice();
    @(posedge core_clk);
    st_framing <= 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    st_framing <= 1'b0;
  endtask

  task automatic pulse_framing();
    @(posedge core_clk);
    st_framing <= 1'b1;
    @(posedge core_clk);
    st_framing <= 1'b0;
  endtask

  task automatic test_status();
    bit [31:0] data;
    begin_test("status");
    pulse_slip();
    fabric_cycles(6);
    check_register(STATUS, 32'h01);
    write_register(STATUS, 32'h20);
    check_register(STATUS, 32'h01);
    write_register(STATUS, 32'h01);
    check_register(STATUS, 32'h00);
    pulse_framing();
    core_cycles(2);
    pulse_framing();
    fabric_cycles(6);
    check_register(STATUS, 32'h20);
    write_register(STATUS, 32'hFFFF_FFDF);
    check_register(STATUS, 32'h20);
    write_register(STATUS, 32'h20);
    check_register(STATUS, 32'h00);
    pulse_slip();
    pulse_framing();
    fabric_cycles(6);
    check_register(STATUS, 32'h21);
    write_register(STATUS, 32'hFFFF_FFFF);
    check_register(STATUS, 32'h00);

    // two events in consecutive core cycles are not lost
    for (int round = 0; round < 4; round++) begin
      pulse_framing_twice();
      fabric_cycles(12);
      check_register(STATUS, 32'h20);
      write_register(STATUS, 32'h20);
    end

    // An event in the cycle of a clear wins, so a read right after the clear
    // shows whether an event came with it.
    @(posedge core_clk);
    st_slip <= 1'b1;
    for (int round = 0; round < 24; round++) begin
      queue_transfer(1'b1, STATUS, 32'h01);
      queue_transfer(1'b0, STATUS, 32'h0);
      run_queue();
      expect_equal("slip read right after a clear", 256'(results[1].read_data[0]), 256'(results[0].slip_event));
    end
    @(posedge core_clk);
    st_slip <= 1'b0;
    fabric_cycles(12);
    write_register(STATUS, 32'h01);
    check_register(STATUS, 32'h00);
    st_up_link_up <= 1'b1;
    fabric_cycles(5);
    check_register(STATUS, 32'h04);
    st_dn_link_up <= 1'b1;
    st_bank_in_use <= 1'b1;
    fabric_cycles(5);
    check_register(STATUS, 32'h1C);
    st_up_link_up <= 1'b0;
    st_dn_link_up <= 1'b0;
    st_bank_in_use <= 1'b0;
    fabric_cycles(5);
    check_register(STATUS, 32'h00);
    read_register(STATUS, data);
    end_test("status");
  endtask

  // Flips the configuration request toggle, or the row request toggle, until
  // it has the parity asked for.
  task automatic set_parity(bit config_parity, bit row_parity);
    if (dut.u_config_sender.request != config_parity) begin
      bit [15:0] address = random_config_address();
      bit [31:0] data = random_config_data(address);
      write_register(address, data);
      wait_core_config("parity");
    end
    if (dut.u_row_sender.request != row_parity) begin
      rows_taken.delete();
      queue_row(10'h2A, random_row_data());
      run_queue();
      wait_rows(1, "parity");
    end
    fabric_cycles(8);
    expect_equal("configuration toggle parity", 256'(dut.u_config_sender.request), 256'(config_parity));
    expect_equal("row toggle parity", 256'(dut.u_row_sender.request), 256'(row_parity));
  endtask

  // A core reset alone, asserted a chosen number of fabric cycles after a
  // configuration write and a weight row completed.
  task automatic core_reset_case(bit parity, int delay, bit slow);
    bit [255:0] data = random_row_data();
    bit [9:0]   row = 10'($urandom());
    bit [255:0] next_data = random_row_data();
    bit [9:0]   next_row = 10'($urandom());
    bit [31:0]  value;
    config_t    before_reset;
    int         okay_rows;
    set_parity(parity, parity);
    rows_taken.delete();

    // one slip and one framing event, so the status toggles alternate between cases
    pulse_slip();
    pulse_framing();
    fabric_cycles(8);
    write_register(STATUS, 32'h21);
    check_register(STATUS, 32'h00);

    // a row and a configuration write in flight
    if (slow) begin
      row_delay = 100000;
    end
    queue_row(row, data);
    for (int word = 0; word < 7; word++) begin
      queue_transfer(1'b1, weight_address(next_row, word), next_data[32*word+:32]);
    end
    value = random_config_data(BEAM_MASK);
    queue_transfer(1'b1, BEAM_MASK, value);
    run_queue();
    fabric_cycles(delay);
    if (slow) begin
      while (!wrow_valid) begin
        @(posedge core_clk);
      end
    end
    off_edge_delay();
    core_rst_n = 1'b0;
    before_reset = model;
    row_delay = 2;

    // accesses while the core is in reset
    while (!dut.core_in_reset) begin
      @(posedge fabric_clk);
    end
    fabric_cycles(1);
    write_register(CTRL, 32'h3, 1'b1);
    write_register(BEAM_MASK, 32'h1, 1'b1);
    write_register(weight_address(next_row, 7), 32'h0, 1'b1);
    read_register(weight_address(next_row, 7), value, 1'b1);
    check_register(CTRL, {29'd0, model.next_bank, model.run, model.chain_head});
    check_register(BEAM_MASK, 32'(model.beam_mask));
    read_register(STATUS, value);
    expect_equal("STATUS.core_in_reset during a core reset", 256'(value[1]), 256'd1);
    checks++;
    if (cfg_valid || wrow_valid) begin
      fail("cfg_valid or wrow_valid high during a core reset");
    end

    // Writes stream across the end of the reset. Each is answered ERROR exactly
    // when the core was in reset at its address phase.
    fork
      begin
        core_cycles(RESET_CYCLES);
        #0.2;
        core_rst_n = 1'b1;
      end
    join_none
    results.delete();
    for (int round = 0; round < 12; round++) begin
      queue_transfer(1'b1, weight_address(next_row, 7), next_data[255:224]);
      queue_transfer(1'b1, SYMBOL_LEN, 32'(100 + round));
    end
    wait_bus_idle();
    okay_rows = 0;
    foreach (results[index]) begin
      expect_equal("ERROR while the core is in reset", 256'(results[index].error),
                   256'(results[index].core_in_reset));
      if (!results[index].error && results[index].address == weight_address(next_row, 7)) begin
        okay_rows++;
      end
    end
    checks++;
    if (okay_rows == 0 || okay_rows == 12) begin
      fail($sformatf("the write stream did not cross the end of the core reset (%0d rows)", okay_rows));
    end
    wait_core_config("after a core reset");
    wait_rows(okay_rows, "after a core reset");
    core_cycles(200);

    // The row before the reset may be lost, but never changed or repeated.
    checks++;
    if (rows_taken.size() != okay_rows && rows_taken.size() != okay_rows + 1) begin
      fail($sformatf("%0d rows taken around a core reset, expected %0d or %0d", rows_taken.size(), okay_rows,
                     okay_rows + 1));
    end
    if (rows_taken.size() == okay_rows + 1) begin
      check_row(rows_taken.pop_front(), row, data, "row before a core reset");
    end
    foreach (rows_taken[index]) begin
      check_row(rows_taken[index], next_row, next_data, "row after a core reset");
    end
    check_register(STATUS, 32'h00);
  endtask

  // A word 7 that waits for a slow row when the core reset asserts is answered
  // ERROR, because its row can no longer reach the core.
  task automatic core_reset_while_waiting();
    rows_taken.delete();
    row_delay = 100000;
    queue_row(10'h21, random_row_data());
    queue_row(10'h22, random_row_data());
    queue_row(10'h23, random_row_data());
    fork
      begin
        while (!(data_ours && data_transfer.address == weight_address(10'h23, 7) && !hreadyout)) begin
          @(posedge fabric_clk);
        end
        fabric_cycles(3);
        off_edge_delay();
        core_rst_n = 1'b0;
        row_delay = 2;
        core_cycles(RESET_CYCLES);
        #0.2;
        core_rst_n = 1'b1;
      end
    join_none
    results.delete();
    wait_bus_idle();
    expect_equal("transfers of the three rows", 256'(results.size()), 256'd24);
    expect_equal("word 7 waiting at a core reset answered ERROR", 256'(results[23].error), 256'd1);
    wait_core_config("after a core reset while waiting");
    core_cycles(400);
    expect_equal("rows taken around a core reset while waiting", 256'(rows_taken.size()), 256'd0);
  endtask

  task automatic test_core_reset();
    begin_test("core_reset");
    core_reset_while_waiting();
    for (int delay = 0; delay < 4; delay++) begin
      core_reset_case(1'b0, delay, delay == 3);
      core_reset_case(1'b1, delay, delay == 2);
    end
    end_test("core_reset");
  endtask

  // A fabric reset alone, asserted a chosen number of fabric cycles after a
  // configuration write and a weight row completed.
  task automatic fabric_reset_case(bit parity, int delay);
    bit [255:0] data = random_row_data();
    bit [9:0]   row = 10'($urandom());
    bit [31:0]  value;
    config_t    before_write;
    config_t    written;
    int         changes_before;
    set_parity(parity, parity);
    rows_taken.delete();
    before_write = model;
    changes_before = config_changes;

    queue_row(row, data);
    value = random_config_data(GROUP_MASK);
    queue_transfer(1'b1, GROUP_MASK, value);
    run_queue();
    written = model;
    fabric_cycles(delay);
    off_edge_delay();
    fabric_rst_n = 1'b0;
    fabric_cycles(RESET_CYCLES);
    off_edge_delay();
    fabric_rst_n = 1'b1;
    fabric_cycles(4);

    // The register file restarts from its reset values, the core keeps its own.
    check_register(CTRL, 32'h0);
    check_register(GROUP_MASK, 32'h0000_FFFF);
    check_register(STATUS, 32'h0);
    wait_rows(1, "row before a fabric reset");
    core_cycles(100);
    expect_equal("rows around a fabric reset", 256'(rows_taken.size()), 256'd1);
    check_row(rows_taken[0], row, data, "row before a fabric reset");
    checks++;
    if (!cfg_valid || (cfg !== before_write && cfg !== written)) begin
      fail($sformatf("core configuration 0x%0h after a fabric reset, expected 0x%0h or 0x%0h", cfg, before_write,
                     written));
    end
    checks++;
    if (config_changes - changes_before > 1) begin
      fail("a fabric reset made the core take more than one snapshot");
    end

    // The next write sends the whole reset-valued register file.
    write_register(SYMBOL_LEN, 32'd432);
    wait_core_config("first write after a fabric reset");
  endtask

  // An address phase taken while the fabric domain is in reset, and the
  // accesses in the first cycle that the block is out of reset.
  task automatic test_address_in_reset();
    begin_test("address_in_reset");

    // an address phase for the block, accepted while another slave was ready
    write_register(CTRL, 32'h5);
    wait_core_config("before reset");
    results.delete();
    queue_transfer(1'b1, CTRL, 32'h0, WORD, 1'b0);
    fabric_cycles(1);
    off_edge_delay();
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    queue_transfer(1'b1, CTRL, 32'h2);
    queue_transfer(1'b0, CTRL, 32'h0);
    fabric_cycles(RESET_CYCLES);
    off_edge_delay();
    fabric_rst_n = 1'b1;
    wait_bus_idle();
    expect_equal("results around the reset", 256'(results.size()), 256'd3);
    expect_equal("address phase in reset answered ERROR", 256'(results[1].error), 256'd1);
    expect_equal("read in the second ERROR cycle", 256'({results[2].error, results[2].read_data}), 256'd0);
    expect_equal("waits of that read", 256'(results[2].waits), 256'd0);
    check_register(CTRL, 32'h0);

    // a word 7 waiting for a slow row when the fabric reset asserts
    rows_taken.delete();
    row_delay = 400;
    queue_row(10'h11, random_row_data());
    queue_row(10'h12, random_row_data());
    queue_row(10'h13, random_row_data());
    fork
      begin
        while (!(data_ours && data_transfer.address == weight_address(10'h13, 7) && !hreadyout)) begin
          @(posedge fabric_clk);
        end
        fabric_cycles(3);
        off_edge_delay();
        fabric_rst_n = 1'b0;
        fabric_cycles(RESET_CYCLES);
        off_edge_delay();
        fabric_rst_n = 1'b1;
      end
    join_none
    results.delete();
    wait_bus_idle();
    expect_equal("transfers of the three rows", 256'(results.size()), 256'd24);
    expect_equal("waiting word 7 answered ERROR", 256'(results[23].error), 256'd1);
    wait_rows(2, "rows around a fabric reset");
    core_cycles(1000);
    expect_equal("rows taken", 256'(rows_taken.size()), 256'd2);
    row_delay = 2;

    // A fabric reset that asserts in the data phase of a write stops it: the
    // write is answered ERROR after the reset and has no effect. One that
    // asserts in the cycle after the write completed lets the write reach the
    // core.
    for (int kind = 0; kind < 4; kind++) begin
      bit        late = kind >= 2;
      bit [15:0] address = kind % 2 == 0 ? weight_address(10'h31, 7) : CTRL;
      bit [31:0] value = 32'($urandom_range(7));
      int        changes_before = config_changes;
      int        rows_before = rows_taken.size();
      config_t   core_before = cfg;
      if (kind % 2 == 0) begin
        queue_row(10'h31, random_row_data());
      end else begin
        while (value == 32'({cfg.next_bank, cfg.run, cfg.chain_head})) begin
          value = 32'($urandom_range(7));
        end
        queue_transfer(1'b1, CTRL, value);
      end
      queue_transfer(1'b0, CTRL, 32'h0);
      results.delete();
      while (!(data_ours && data_transfer.address == address)) begin
        @(negedge fabric_clk);
      end
      if (late) begin
        @(posedge fabric_clk);
        #1.0;
      end
      fabric_rst_n = 1'b0;
      fabric_cycles(RESET_CYCLES);
      off_edge_delay();
      fabric_rst_n = 1'b1;
      wait_bus_idle();
      core_cycles(100);
      if (!late) begin
        expect_equal("write stopped by the reset", 256'(results[results.size() - 2].error), 256'd1);
        expect_equal("rows taken after a stopped word 7", 256'(rows_taken.size() - rows_before), 256'd0);
        expect_equal("snapshots after a stopped write", 256'(config_changes - changes_before), 256'd0);
      end else if (kind % 2 == 0) begin
        expect_equal("word 7 completed before the reset", 256'(results[results.size() - 2].error), 256'd0);
        expect_equal("rows taken after a completed word 7", 256'(rows_taken.size() - rows_before), 256'd1);
      end else begin
        expect_equal("write completed before the reset", 256'(results[results.size() - 2].error), 256'd0);
        expect_equal("CTRL in the core after a completed write", 256'({cfg.next_bank, cfg.run, cfg.chain_head}),
                     256'(value));
      end
      expect_equal("read after it", 256'(results[results.size() - 1].read_data), 256'd0);
    end

    // The fabric reset is released off an edge, so the synchronizer output
    // rises at the second edge after it and the logic reset at the third. An
    // address phase taken at that third edge is answered ERROR, one taken at
    // the fourth edge, while hreadyout is still low, is an ordinary access.
    for (int late = 0; late < 3; late++) begin
      bit [15:0] address = late == 2 ? 16'h0018 : GROUP_MASK;
      queue_transfer(1'b1, CTRL, 32'h0, WORD, 1'b0);
      queue_transfer(1'b1, address, 32'h0000_00F0 + 32'(late));
      queue_transfer(1'b0, GROUP_MASK, 32'h0);
      @(negedge fabric_clk);
      while (!(address_valid && address_transfer.select && address_transfer.address == address)) begin
        @(negedge fabric_clk);
      end
      other_ready = 1'b0;
      fabric_cycles(3);
      off_edge_delay();
      fabric_rst_n = 1'b0;
      fabric_cycles(RESET_CYCLES);
      results.delete();
      off_edge_delay();
      fabric_rst_n = 1'b1;
      fabric_cycles(late == 0 ? 2 : 3);
      other_ready <= 1'b1;
      wait_bus_idle();
      expect_equal("results after the reset", 256'(results.size()), 256'd3);
      if (late == 0) begin
        expect_equal("write taken in the last reset cycle", 256'(results[1].error), 256'd1);
        expect_equal("read after it", 256'({results[2].error, results[2].read_data}), 256'h0000_FFFF);
      end else if (late == 1) begin
        expect_equal("write taken in the first cycle out of reset", 256'(results[1].error), 256'd0);
        expect_equal("read after it", 256'({results[2].error, results[2].read_data}), 256'h0000_00F1);
        wait_core_config("write in the first cycle out of reset");
      end else begin
        expect_equal("unmapped write in the first cycle out of reset", 256'(results[1].error), 256'd1);
        expect_equal("read after it", 256'({results[2].error, results[2].read_data}), 256'h0000_FFFF);
      end
    end
    end_test("address_in_reset");
  endtask

  task automatic test_fabric_reset();
    begin_test("fabric_reset");
    for (int delay = 0; delay < 4; delay++) begin
      fabric_reset_case(1'b0, delay);
      fabric_reset_case(1'b1, delay);
    end
    end_test("fabric_reset");
  endtask

  // Both resets at once returns the core to the register map's reset values.
  task automatic test_both_resets();
    begin_test("both_resets");
    write_register(CTRL, 32'h7);
    wait_core_config("before both resets");
    off_edge_delay();
    core_rst_n = 1'b0;
    off_edge_delay();
    fabric_rst_n = 1'b0;
    fabric_cycles(RESET_CYCLES);
    off_edge_delay();
    fabric_rst_n = 1'b1;
    off_edge_delay();
    core_rst_n = 1'b1;
    fabric_cycles(4);
    wait_core_config("after both resets");
    check_register(CTRL, 32'h0);
    end_test("both_resets");
  endtask

  // Control outputs are known once both resets have acted.
  bit outputs_known = 1'b0;

  always @(posedge core_clk) begin
    if (outputs_known && $isunknown({cfg_valid, cfg, wrow_valid, core_reset_n})) begin
      fail("unknown core-side control output");
    end
  end

  always @(posedge fabric_clk) begin
    if (outputs_known && $isunknown({hreadyout, hresp})) begin
      fail("unknown AHB response");
    end
    // An if statement hides an unknown flag in RTL, where gates would not.
    if (outputs_known && $isunknown(dut.u_ahb_slave.data_phase)) begin
      fail("unknown data-phase flag");
    end
  end

  // main sequence
  // The bus holds hready low through the power-up reset, as it does where
  // hreadyout is the only slave's ready.
  initial begin
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    other_ready = 1'b0;
    history.push_back(CONFIG_RESET);
    fabric_cycles(RESET_CYCLES);
    off_edge_delay();
    if ($urandom_range(1) == 0) begin
      core_rst_n = 1'b1;
      fabric_cycles(3);
      fabric_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
      fabric_cycles(3);
      core_rst_n = 1'b1;
    end
    fabric_cycles(12);
    other_ready = 1'b1;
    outputs_known = 1'b1;

    test_reset_values();
    test_registers();
    test_sizes();
    test_errors();
    test_staging();
    test_config_crossing();
    test_status();
    test_core_reset();
    test_fabric_reset();
    test_address_in_reset();
    test_both_resets();

    $display("%0d checks", checks);
    $display("tests: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed > 0) begin
      $fatal(1, "control unit bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "watchdog expired");
  end

endmodule
