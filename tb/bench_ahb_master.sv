// AHB-Lite master and bus: a second slave, the HREADY multiplexer and checks of the DUT's responses
module bench_ahb_master (
  input  logic        clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int WAIT_LIMIT = 400;

  ahb_command_t queue[$];
  int next_id = 0;
  bit done[int];
  bit resp_error[int];
  logic [31:0] read_data[int];
  int completed = 0;
  int errors_seen = 0;

  // address and data phases of the master
  bit address_active = 1'b0;
  ahb_command_t address_cmd;
  bit data_active = 1'b0;
  ahb_command_t data_cmd;
  int data_wait = 0;

  // data-phase owner, registered so that HREADY changes only after an edge
  bit owner_ours = 1'b0;
  bit owner_other = 1'b0;
  bit other_ready = 1'b1;
  int other_wait = 0;
  int other_wait_max = 2;

  assign hready = owner_ours ? hreadyout : (owner_other ? other_ready : 1'b1);

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic int post(logic [15:0] addr, bit write, logic [31:0] wdata, int expect_resp,
                              logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, logic [2:0] burst = 3'd0,
                              bit other = 1'b0);
    ahb_command_t c;
    c.addr = addr;
    c.write = write;
    c.size = size;
    c.wdata = wdata;
    c.trans = trans;
    c.burst = burst;
    c.other = other;
    c.expect_resp = expect_resp;
    c.id = next_id;
    next_id++;
    done[c.id] = 1'b0;
    queue.push_back(c);
    return c.id;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !address_active && !data_active;
  endfunction

  function automatic void finish(ahb_command_t c, bit error, logic [31:0] rdata);
    done[c.id] = 1'b1;
    resp_error[c.id] = error;
    read_data[c.id] = rdata;
    completed++;
    if (error) begin
      errors_seen++;
    end
    if (c.expect_resp == EXPECT_OKAY && error) begin
      fail($sformatf("AHB %s at 0x%04h size %0d: ERROR, expected OKAY", c.write ? "write" : "read", c.addr, c.size));
    end
    if (c.expect_resp == EXPECT_ERROR && !error) begin
      fail($sformatf("AHB %s at 0x%04h size %0d: OKAY, expected ERROR", c.write ? "write" : "read", c.addr, c.size));
    end
  endfunction

  // master and bus
  always @(posedge clk) begin
    bit ready_now;
    bit next_ours;
    bit next_other;
    bit start_other;

    ready_now = (hready === 1'b1);
    next_ours = owner_ours;
    next_other = owner_other;
    start_other = 1'b0;

    if (data_active) begin
      if (ready_now) begin
        if (data_cmd.other) begin
          finish(data_cmd, 1'b0, '0);
        end else begin
          finish(data_cmd, hresp === 1'b1, hrdata);
        end
        data_active = 1'b0;
        next_ours = 1'b0;
        next_other = 1'b0;
      end else begin
        data_wait++;
        if (data_wait == WAIT_LIMIT) begin
          fail($sformatf("AHB data phase at 0x%04h still waiting after %0d cycles", data_cmd.addr, WAIT_LIMIT));
        end
      end
    end

    if (address_active && ready_now) begin
      address_active = 1'b0;
      if (address_cmd.trans[1]) begin
        data_active = 1'b1;
        data_cmd = address_cmd;
        data_wait = 0;
        next_ours = !address_cmd.other;
        next_other = address_cmd.other;
        start_other = address_cmd.other;
        hwdata <= address_cmd.write ? address_cmd.wdata : $urandom;
      end else begin
        finish(address_cmd, 1'b0, '0);
      end
    end

    if (!address_active && queue.size() > 0) begin
      address_cmd = queue.pop_front();
      address_active = 1'b1;
    end

    if (address_active) begin
      hsel <= !address_cmd.other;
      haddr <= address_cmd.other ? (address_cmd.addr ^ 16'h5A5A) : address_cmd.addr;
      htrans <= address_cmd.trans;
      hwrite <= address_cmd.write;
      hsize <= address_cmd.size;
      hburst <= address_cmd.burst;
      hprot <= 4'(address_cmd.id % 16);
    end else begin
      hsel <= 1'b0;
      htrans <= 2'b00;
    end

    // the other slave adds up to other_wait_max wait states
    if (start_other) begin
      other_wait = $urandom_range(other_wait_max, 0);
    end else if (other_wait > 0) begin
      other_wait--;
    end
    owner_ours <= next_ours;
    owner_other <= next_other;
    other_ready <= (other_wait == 0);
  end

  // the DUT's slave responses, checked against the protocol in every cycle
  bit mon_active = 1'b0;
  bit mon_error_first = 1'b0;
  bit reset_seen = 1'b0;
  int since_release = 0;
  int since_core_reset = 1000;
  int mon_waits = 0;
  int mon_wait_limit = 0;

  always @(posedge clk) begin
    bit accept;
    bit in_reset_window;

    accept = hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1;

    if (fabric_rst_n !== 1'b1) begin
      since_release = 0;
    end else if (since_release < 1000) begin
      since_release++;
    end
    in_reset_window = since_release < 5;
    if (core_rst_n !== 1'b1) begin
      since_core_reset = 0;
    end else if (since_core_reset < 1000) begin
      since_core_reset++;
    end

    if (fabric_rst_n === 1'b0 && reset_seen) begin
      if (hreadyout !== 1'b0) begin
        fail("AHB: HREADYOUT high while the fabric reset is asserted");
      end
      if (hresp !== 1'b0 && !mon_active) begin
        fail("AHB: HRESP high while the fabric reset is asserted");
      end
      mon_error_first = 1'b0;
    end else if (mon_active) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail("AHB: HREADYOUT or HRESP unknown in a data phase");
      end else if (mon_error_first) begin
        if (!(hreadyout && hresp)) begin
          fail("AHB: ERROR response not completed in its second cycle");
        end
        mon_error_first = 1'b0;
        mon_active = 1'b0;
      end else if (hresp && !hreadyout) begin
        mon_error_first = 1'b1;
      end else if (!hreadyout) begin
        // only a WEIGHTS write that closes a row may wait, for the previous row
        mon_waits++;
        if (mon_waits > mon_wait_limit && since_release > 8) begin
          fail($sformatf("AHB: %0d wait states, at most %0d allowed for this transfer", mon_waits, mon_wait_limit));
          mon_wait_limit = 1000;
        end
      end else if (hresp && hreadyout) begin
        fail("AHB: one-cycle ERROR response");
        mon_active = 1'b0;
      end else if (hreadyout) begin
        mon_active = 1'b0;
      end
    end else if (reset_seen && !in_reset_window) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("AHB: outside a data phase HREADYOUT=%b HRESP=%b, expected 1 and 0", hreadyout, hresp));
      end
    end else if (reset_seen && hresp !== 1'b0) begin
      fail("AHB: HRESP high after a fabric reset with no access in its data phase");
    end

    if (accept) begin
      mon_active = 1'b1;
      mon_error_first = 1'b0;
      mon_waits = 0;
      mon_wait_limit = 0;
      if (hwrite === 1'b1 && haddr[15] === 1'b1 && haddr[4:2] === 3'd7) begin
        mon_wait_limit = since_core_reset < 100 ? 64 : 16;
      end
    end
    if (fabric_rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end
endmodule
