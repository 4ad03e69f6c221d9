// Behavioural model of the kit's ICGx1 clock gate cell for the unit testbenches

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latched;

  // The enable passes while the clock is low and is held while it is high,
  // so a change at the rising edge never clips the gated pulse.
  always_latch begin
    if (!CLK) begin
      open_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule
