// Sample derotation, four branches a cycle
module det_derotate (
  input  logic               clk,
  input  logic [95:0]        samples,
  input  logic signed [12:0] sample_sum [4],
  input  logic signed [15:0] pc,
  input  logic signed [16:0] pc_minus_ps,
  input  logic signed [16:0] pc_plus_ps,
  output logic [127:0]       rotated
);

  // Three products a branch: pc (y_i + y_q), y_q (pc - ps) and y_i (pc + ps)
  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic signed [28:0] common;
    logic signed [28:0] part_i;
    logic signed [28:0] part_q;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [15:0] sat_i;
    logic signed [15:0] sat_q;

    assign y_i = samples[24*b +: 12];
    assign y_q = samples[24*b + 12 +: 12];

    always_ff @(posedge clk) begin
      common <= pc * sample_sum[b];
      part_i <= y_q * pc_minus_ps;
      part_q <= y_i * pc_plus_ps;
    end

    // Subtract and round by 2^12
    always_ff @(posedge clk) begin
      sum_i <= 17'((30'(common) - 30'(part_i) + 30'sd2048) >>> 12);
      sum_q <= 17'((30'(common) - 30'(part_q) + 30'sd2048) >>> 12);
    end

    // Saturate to 16 bits
    det_saturate u_sat_i (
      .value  (sum_i),
      .result (sat_i)
    );

    det_saturate u_sat_q (
      .value  (sum_q),
      .result (sat_q)
    );

    always_ff @(posedge clk) begin
      rotated[32*b +: 16] <= sat_i;
      rotated[32*b + 16 +: 16] <= sat_q;
    end
  end

endmodule
