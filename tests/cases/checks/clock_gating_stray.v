// bad input of the clock gating check: every flop is behind a clock gate
// but one, a scan flop whose inputs, its clock among them, are all tied low
// (24 of 25, 96%). Named stray_flop it must fail on its tied clock; renamed
// with the spare prefix it is left out and the check passes.
module gated_bank (clk, enable, d, q);
 input clk;
 input enable;
 input [11:0] d;
 output [11:0] q;

 wire gated;

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
 DFFHQNx1_ASAP7_75t_R f0 (.CLK(gated), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R f1 (.CLK(gated), .D(d[1]), .QN(q[1]));
 DFFHQNx1_ASAP7_75t_R f2 (.CLK(gated), .D(d[2]), .QN(q[2]));
 DFFHQNx1_ASAP7_75t_R f3 (.CLK(gated), .D(d[3]), .QN(q[3]));
 DFFHQNx1_ASAP7_75t_R f4 (.CLK(gated), .D(d[4]), .QN(q[4]));
 DFFHQNx1_ASAP7_75t_R f5 (.CLK(gated), .D(d[5]), .QN(q[5]));
 DFFHQNx1_ASAP7_75t_R f6 (.CLK(gated), .D(d[6]), .QN(q[6]));
 DFFHQNx1_ASAP7_75t_R f7 (.CLK(gated), .D(d[7]), .QN(q[7]));
 DFFHQNx1_ASAP7_75t_R f8 (.CLK(gated), .D(d[8]), .QN(q[8]));
 DFFHQNx1_ASAP7_75t_R f9 (.CLK(gated), .D(d[9]), .QN(q[9]));
 DFFHQNx1_ASAP7_75t_R f10 (.CLK(gated), .D(d[10]), .QN(q[10]));
 DFFHQNx1_ASAP7_75t_R f11 (.CLK(gated), .D(d[11]), .QN(q[11]));
endmodule

module clock_gating_stray (clk, enable, d, q);
 input clk;
 input enable;
 input [23:0] d;
 output [23:0] q;

 wire stray_low;
 wire stray_open;

 gated_bank \bank[0]  (.clk(clk), .enable(enable), .d(d[11:0]), .q(q[11:0]));
 gated_bank \bank[1]  (.clk(clk), .enable(enable), .d(d[23:12]), .q(q[23:12]));
 TIELOx1_ASAP7_75t_R stray_tie (.L(stray_low));
 SDFHx1_ASAP7_75t_R stray_flop (.CLK(stray_low), .D(stray_low), .SE(stray_low), .SI(stray_low), .QN(stray_open));
endmodule
