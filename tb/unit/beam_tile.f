// Beam tile unit testbench, with the kit's model of the clock gate cell
rtl/bfn_clock_gate.sv
rtl/beam_tile.sv
tb/unit/beam_tile_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
