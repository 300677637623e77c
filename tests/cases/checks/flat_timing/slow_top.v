// Top that launches into the slow partition
module slow_top (clk, din, dout);
 input clk;
 input din;
 output dout;

 wire launch_q;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(din), .QN(launch_q));
 slow_part u_part (.clk(clk), .d(launch_q), .q(dout));
endmodule
