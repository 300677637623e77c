// Top that launches into the slow partition
module slow_top (clk, din, dout);
 input clk;
 input din;
 output dout;

 wire top_clock;
 wire launch_q;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(top_clock));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(top_clock), .D(din), .QN(launch_q));
 slow_part u_part (.clk(clk), .d(launch_q), .q(dout));
endmodule
