// Detector partition
module detector #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         est_req_valid,
  output logic [10:0]  est_req_addr,
  input  logic         est_rsp_valid,
  input  logic [127:0] est_rsp_data,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_last,
  input  logic         out_ready,
  input  logic [1:0]   cfg_id,
  input  logic [1:0]   cfg_qam,
  input  logic [3:0]   cfg_scale
);

  logic         rst_q_n;
  logic         unused_inputs;

  // Register the reset at the pin
  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_q_n)
  );

  // Only one or two lanes are built
  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("detector: LANES must be 1 or 2");
  end

  // Chains are stitched in the netlist
  assign scan_out = '0;

  assign unused_inputs = ^{scan_en, scan_in, in_valid, in_kind, in_data, est_rsp_valid,
                           est_rsp_data, out_ready, cfg_id, cfg_qam, cfg_scale};

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      in_ready <= 1'b0;
      est_req_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= 1'b0;
      est_req_valid <= 1'b0;
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    est_req_addr <= '0;
    out_data <= '0;
    out_last <= 1'b0;
  end

endmodule
