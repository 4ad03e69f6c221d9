// bad input of the netlist checks: a behavioural statement, which no netlist holds
module unreadable (a, clk, y);
 input a;
 input clk;
 output y;

 reg y;
 always @(posedge clk) y <= a;
endmodule
