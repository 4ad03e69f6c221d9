// bad input of the clock gating check: the block has 10 flops, 8 behind a
// clock gate through a buffer, one on the free clock and one behind a gate
// whose enable is tied high (80%); its two copies in the top add two free
// flops (16 of 22, 72.7%)
module gated_block (clk, enable, d, q);
 input clk;
 input enable;
 input [9:0] d;
 output [9:0] q;

 wire gated;
 wire buffered;
 wire always_on;
 wire high;

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
 BUFx2_ASAP7_75t_R clock_buffer (.A(gated), .Y(buffered));
 TIEHIx1_ASAP7_75t_R tie (.H(high));
 ICGx1_ASAP7_75t_R open_gate (.CLK(clk), .ENA(high), .SE(1'b0), .GCLK(always_on));
 DFFHQNx1_ASAP7_75t_R f0 (.CLK(buffered), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R f1 (.CLK(buffered), .D(d[1]), .QN(q[1]));
 DFFHQNx1_ASAP7_75t_R f2 (.CLK(buffered), .D(d[2]), .QN(q[2]));
 DFFHQNx1_ASAP7_75t_R f3 (.CLK(buffered), .D(d[3]), .QN(q[3]));
 DFFHQNx1_ASAP7_75t_R f4 (.CLK(gated), .D(d[4]), .QN(q[4]));
 DFFHQNx1_ASAP7_75t_R f5 (.CLK(gated), .D(d[5]), .QN(q[5]));
 DFFHQNx1_ASAP7_75t_R f6 (.CLK(gated), .D(d[6]), .QN(q[6]));
 DFFHQNx1_ASAP7_75t_R f7 (.CLK(gated), .D(d[7]), .QN(q[7]));
 DFFHQNx1_ASAP7_75t_R f8 (.CLK(clk), .D(d[8]), .QN(q[8]));
 DFFHQNx1_ASAP7_75t_R f9 (.CLK(always_on), .D(d[9]), .QN(q[9]));
endmodule

module clock_gating_short (clk, enable, d, q);
 input clk;
 input enable;
 input [19:0] d;
 output [21:0] q;

 wire root;

 BUFx4_ASAP7_75t_R root_buffer (.A(clk), .Y(root));
 gated_block \block[0]  (.clk(root), .enable(enable), .d(d[9:0]), .q(q[9:0]));
 gated_block \block[1]  (.clk(root), .enable(enable), .d({d[19:11], d[10]}), .q(q[19:10]));
 DFFHQNx1_ASAP7_75t_R free0 (.CLK(root), .D(d[0]), .QN(q[20]));
 DFFHQNx1_ASAP7_75t_R free1 (.CLK(clk), .D(d[1]), .QN(q[21]));
endmodule
