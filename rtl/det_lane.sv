// Branch lane: ICI cancellation and matched combining
module det_lane (
  input  logic               clk,
  input  logic [3:0]         scale,
  input  logic               first,
  input  logic [31:0]        sample,
  input  logic [23:0]        estimate,
  input  logic [7:0]         weight,
  input  logic signed [17:0] ici,
  input  logic signed [18:0] ici_diff,
  input  logic signed [18:0] ici_sum,
  output logic signed [31:0] num_i,
  output logic signed [31:0] num_q
);

  localparam int STAGES = 9;

  // operands carried along
  logic signed [11:0] h_i [6];
  logic signed [11:0] h_q [6];
  logic [7:0]         w [8];
  logic               start [9];
  logic signed [15:0] z_i [4];
  logic signed [15:0] z_q [4];

  // ICI rebuild
  logic signed [12:0] l0_h_sum;
  logic signed [30:0] l1_common;
  logic signed [30:0] l1_part_i;
  logic signed [30:0] l1_part_q;
  logic signed [30:0] l2_q_i;
  logic signed [30:0] l2_q_q;
  logic signed [19:0] l3_t_i;
  logic signed [19:0] l3_t_q;
  logic signed [15:0] cancel_i;
  logic signed [15:0] cancel_q;
  logic signed [15:0] l4_z_i;
  logic signed [15:0] l4_z_q;

  // matched combining
  logic signed [15:0] l5_z_i;
  logic signed [16:0] l5_z_diff;
  logic signed [16:0] l5_z_sum;
  logic signed [12:0] l5_h_diff;
  logic signed [28:0] l6_common;
  logic signed [28:0] l6_part_i;
  logic signed [28:0] l6_part_q;
  logic signed [20:0] l7_p_i;
  logic signed [20:0] l7_p_q;
  logic signed [28:0] l8_wp_i;
  logic signed [28:0] l8_wp_q;

  // Register the branch operands and carry them along
  always_ff @(posedge clk) begin
    l0_h_sum <= 13'($signed(estimate[11:0])) + 13'($signed(estimate[23:12]));
  end

  always_ff @(posedge clk) begin
    z_i[0] <= sample[15:0];
    z_q[0] <= sample[31:16];
    h_i[0] <= estimate[11:0];
    h_q[0] <= estimate[23:12];
    w[0] <= weight;
    start[0] <= first;
    for (int k = 1; k < 6; k++) begin
      h_i[k] <= h_i[k-1];
      h_q[k] <= h_q[k-1];
    end
    for (int k = 1; k < 4; k++) begin
      z_i[k] <= z_i[k-1];
      z_q[k] <= z_q[k-1];
    end
    for (int k = 1; k < 8; k++) begin
      w[k] <= w[k-1];
    end
    for (int k = 1; k < STAGES; k++) begin
      start[k] <= start[k-1];
    end
  end

  // Rebuild the ICI with three products: S_i (h_i + h_q), h_q (S_i + S_q), h_i (S_q - S_i)
  always_ff @(posedge clk) begin
    l1_common <= ici * l0_h_sum;
    l1_part_i <= h_q[0] * ici_sum;
    l1_part_q <= h_i[0] * ici_diff;
  end

  // Add with the rounding constant of 2^(11+s), then shift
  always_ff @(posedge clk) begin
    l2_q_i <= l1_common - l1_part_i + (31'sd1024 <<< scale);
    l2_q_q <= l1_common + l1_part_q + (31'sd1024 <<< scale);
  end

  always_ff @(posedge clk) begin
    l3_t_i <= 20'(l2_q_i >>> (5'd11 + {1'b0, scale}));
    l3_t_q <= 20'(l2_q_q >>> (5'd11 + {1'b0, scale}));
  end

  // Subtract and saturate
  det_saturate #(
    .WIDTH (21)
  ) u_sat_i (
    .value  (21'(z_i[3]) - 21'(l3_t_i)),
    .result (cancel_i)
  );

  det_saturate #(
    .WIDTH (21)
  ) u_sat_q (
    .value  (21'(z_q[3]) - 21'(l3_t_q)),
    .result (cancel_q)
  );

  always_ff @(posedge clk) begin
    l4_z_i <= cancel_i;
    l4_z_q <= cancel_q;
  end

  // Match the estimate with three products: z_i (h_i - h_q), h_q (z_i + z_q), h_i (z_q - z_i)
  always_ff @(posedge clk) begin
    l5_z_i <= l4_z_i;
    l5_z_diff <= 17'(l4_z_q) - 17'(l4_z_i);
    l5_z_sum <= 17'(l4_z_i) + 17'(l4_z_q);
    l5_h_diff <= 13'(h_i[4]) - 13'(h_q[4]);
  end

  always_ff @(posedge clk) begin
    l6_common <= l5_z_i * l5_h_diff;
    l6_part_i <= h_q[5] * l5_z_sum;
    l6_part_q <= h_i[5] * l5_z_diff;
  end

  always_ff @(posedge clk) begin
    l7_p_i <= 21'((l6_common + l6_part_i + 29'sd128) >>> 8);
    l7_p_q <= 21'((l6_common + l6_part_q + 29'sd128) >>> 8);
  end

  // Weight and accumulate
  always_ff @(posedge clk) begin
    l8_wp_i <= $signed({1'b0, w[7]}) * l7_p_i;
    l8_wp_q <= $signed({1'b0, w[7]}) * l7_p_q;
  end

  always_ff @(posedge clk) begin
    num_i <= (start[8] ? 32'sd0 : num_i) + 32'(l8_wp_i);
    num_q <= (start[8] ? 32'sd0 : num_q) + 32'(l8_wp_q);
  end

endmodule
