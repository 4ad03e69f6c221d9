// bad input of the SLVT check: 3 of 10 cells are SLVT (30%)
module slvt_over (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(b), .Y(n2));
 NAND2xp5_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
 INVx1_ASAP7_75t_R u4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 DFFHQNx1_ASAP7_75t_R u8 (.CLK(clk), .D(n7), .QN(n8));
 BUFx2_ASAP7_75t_R u9 (.A(n8), .Y(y));
 TIELOx1_ASAP7_75t_R u10 ();
 TAPCELL_ASAP7_75t_SL tap1 ();
 FILLER_ASAP7_75t_SL fill1 ();
endmodule
