// Fabric half of the configuration crossing
//
// A write to any configuration register marks a snapshot as pending. Once the
// previous snapshot has been acknowledged, the whole register set is copied
// into the held word as the request toggle flips, so the core always receives
// one consistent snapshot. The core reset holds the toggle
// at zero and leaves a snapshot owed to the core, and a fabric reset leaves the
// toggle and the held word alone.

module ctl_config_sender #(
  parameter int WIDTH = 47
) (
  input  logic             fabric_clk,
  input  logic             logic_reset_n,
  input  logic             scan_en,
  input  logic             core_in_reset,
  input  logic             config_write,
  input  logic [WIDTH-1:0] config_word,
  output logic             request,
  output logic [WIDTH-1:0] held_word,
  input  logic             acknowledge
);

  logic acknowledge_sync;
  logic busy;
  logic write_pending;
  logic resend;
  logic send;
  logic held_clk;

  bfn_sync2 u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign busy = request ^ acknowledge_sync;

  // A fabric reset that asserts close to the edge of a register write reaches
  // logic_reset_n well before it reaches the write through hreadyout and the
  // bus, so a register file that the reset may have left half written is never
  // copied.
  assign send = (write_pending | resend) & ~busy & ~core_in_reset & logic_reset_n;

  // A write during a send leaves it pending, because the held word took the
  // register file from before the write.
  always_ff @(posedge fabric_clk) begin
    if (!logic_reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= config_write | (write_pending & ~send);
    end
  end

  // snapshot owed after a core reset, kept through a fabric reset
  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      resend <= 1'b1;
    end else if (send) begin
      resend <= 1'b0;
    end
  end

  // request toggle, cleared only by the core reset
  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      request <= 1'b0;
    end else begin
      request <= request ^ send;
    end
  end

  // held snapshot, never reset
  bfn_clock_gate u_held_gate (
    .clk       (fabric_clk),
    .rst_n     (1'b1),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= config_word;
  end

endmodule
