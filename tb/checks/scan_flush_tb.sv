// Scan flush: a random pattern shifted through every chain must come out at
// the chain's far end after exactly its length, inverted where the chain
// inverts. Lengths and polarities come from the netlist as plusargs
// +chain<N>=<scan input>,<length>,<inverted>, and +check_name names the
// verdict line.

`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CHAINS = 1
);

  localparam realtime PERIOD = 10.0;
  localparam int MARGIN = 256;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_flush_dut #(
    .CHAINS (CHAINS)
  ) dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int source [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit given [CHAINS];
  logic [CHAINS-1:0] sent_bits [$];
  int longest = 0;
  int faults = 0;

  initial begin
    string text;
    string check_name;
    int cycles;

    if (!$value$plusargs("check_name=%s", check_name)) begin
      check_name = "scan_flush";
    end

    // chain descriptions
    for (int chain = 0; chain < CHAINS; chain++) begin
      given[chain] = $value$plusargs($sformatf("chain%0d=%%s", chain), text);
      if (!given[chain]) begin
        $display("%s: no description of chain %0d", check_name, chain);
        faults++;
        continue;
      end
      if ($sscanf(text, "%d,%d,%d", source[chain], length[chain], inverted[chain]) != 3) begin
        $display("%s: cannot read chain%0d=%s", check_name, chain, text);
        faults++;
        given[chain] = 1'b0;
        continue;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      sent_bits.push_back(scan_in);
      #(PERIOD / 2.0) clock = 1'b1;
      #(PERIOD / 2.0) clock = 1'b0;

      // after edge cycle+1, each output holds the input of cycle+1-length
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        if (!given[chain]) continue;
        sent = cycle + 1 - length[chain];
        if (sent >= 0 && scan_out[chain] !== (sent_bits[sent][source[chain]] ^ inverted[chain])) begin
          if (faults < 20) begin
            $display("%s: chain %0d (length %0d) bit %0d came out as %b", check_name, chain, length[chain], sent,
                     scan_out[chain]);
          end
          faults++;
        end
      end
    end

    if (faults > 0) begin
      $display("CHECK %s FAIL %0d bits wrong", check_name, faults);
    end else begin
      $display("CHECK %s PASS %0d chains, longest %0d flops, %0d bits each past its length", check_name,
               CHAINS, longest, MARGIN);
    end
    $finish;
  end

endmodule
