// Reset stage that loses the reset, so that the four-state check fails
module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic unused_inputs;

  assign unused_inputs = clk ^ rst_in_n;
  assign rst_out_n = 1'b1;

endmodule
