// Two short chains; chain 1 breaks because one flop's scan enable is tied low
module scan_bad (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a1_n;
 wire a2;
 wire a3;
 wire b0;
 wire b1;
 wire b2;
 wire b3;
 wire low;
 wire high;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));

 SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(high), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R a_1 (.CLK(clk), .D(high), .SE(scan_en), .SI(a0), .QN(a1));
 INVx1_ASAP7_75t_R a_turn (.A(a1), .Y(a1_n));
 SDFHx1_ASAP7_75t_R a_2 (.CLK(clk), .D(high), .SE(scan_en), .SI(a1_n), .QN(a2));
 SDFHx1_ASAP7_75t_R a_3 (.CLK(clk), .D(high), .SE(scan_en), .SI(a2), .QN(a3));
 BUFx2_ASAP7_75t_R a_out (.A(a3), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R b_0 (.CLK(clk), .D(high), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R b_1 (.CLK(clk), .D(high), .SE(scan_en), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R b_2 (.CLK(clk), .D(high), .SE(low), .SI(b1), .QN(b2));
 SDFHx1_ASAP7_75t_R b_3 (.CLK(clk), .D(high), .SE(scan_en), .SI(b2), .QN(b3));
 BUFx2_ASAP7_75t_R b_out (.A(b3), .Y(scan_out[1]));
endmodule
