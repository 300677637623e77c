// Branch lane: ICI cancellation and matched combining
module det_lane (
  input  logic               clk,
  input  logic [3:0]         scale,
  input  logic               first,
  input  logic [31:0]        sample,
  input  logic [23:0]        estimate,
  input  logic [7:0]         weight,
  input  logic signed [17:0] ici_i,
  input  logic signed [17:0] ici_q,
  output logic signed [31:0] num_i,
  output logic signed [31:0] num_q
);

  localparam int STAGES = 8;

  // operands
  logic signed [15:0] l0_z_i;
  logic signed [15:0] l0_z_q;
  logic signed [11:0] h_i [STAGES-3];
  logic signed [11:0] h_q [STAGES-3];
  logic [7:0]         w [STAGES-1];
  logic               start [STAGES];
  logic signed [17:0] l0_s_i;
  logic signed [17:0] l0_s_q;

  // ICI rebuild
  logic signed [28:0] l1_ii;
  logic signed [28:0] l1_qq;
  logic signed [28:0] l1_iq;
  logic signed [28:0] l1_qi;
  logic signed [15:0] l1_z_i;
  logic signed [15:0] l1_z_q;
  logic signed [30:0] l2_q_i;
  logic signed [30:0] l2_q_q;
  logic signed [15:0] l2_z_i;
  logic signed [15:0] l2_z_q;
  logic signed [19:0] l3_t_i;
  logic signed [19:0] l3_t_q;
  logic signed [15:0] l3_z_i;
  logic signed [15:0] l3_z_q;
  logic signed [15:0] cancel_i;
  logic signed [15:0] cancel_q;
  logic signed [15:0] l4_z_i;
  logic signed [15:0] l4_z_q;

  // matched combining
  logic signed [27:0] l5_ii;
  logic signed [27:0] l5_qq;
  logic signed [27:0] l5_iq;
  logic signed [27:0] l5_qi;
  logic signed [20:0] l6_p_i;
  logic signed [20:0] l6_p_q;
  logic signed [28:0] l7_wp_i;
  logic signed [28:0] l7_wp_q;

  // Register the branch operands
  always_ff @(posedge clk) begin
    l0_z_i <= sample[15:0];
    l0_z_q <= sample[31:16];
    h_i[0] <= estimate[11:0];
    h_q[0] <= estimate[23:12];
    w[0] <= weight;
    start[0] <= first;
    l0_s_i <= ici_i;
    l0_s_q <= ici_q;
  end

  // Carry the estimate, weight and first flag along
  always_ff @(posedge clk) begin
    for (int k = 1; k < STAGES - 3; k++) begin
      h_i[k] <= h_i[k-1];
      h_q[k] <= h_q[k-1];
    end
    for (int k = 1; k < STAGES - 1; k++) begin
      w[k] <= w[k-1];
    end
    for (int k = 1; k < STAGES; k++) begin
      start[k] <= start[k-1];
    end
  end

  // Rebuild the ICI of the branch
  always_ff @(posedge clk) begin
    l1_ii <= h_i[0] * l0_s_i;
    l1_qq <= h_q[0] * l0_s_q;
    l1_iq <= h_i[0] * l0_s_q;
    l1_qi <= h_q[0] * l0_s_i;
    l1_z_i <= l0_z_i;
    l1_z_q <= l0_z_q;
  end

  // Add with the rounding constant of 2^(11+s)
  always_ff @(posedge clk) begin
    l2_q_i <= 31'(l1_ii) - 31'(l1_qq) + (31'sd1024 <<< scale);
    l2_q_q <= 31'(l1_iq) + 31'(l1_qi) + (31'sd1024 <<< scale);
    l2_z_i <= l1_z_i;
    l2_z_q <= l1_z_q;
  end

  always_ff @(posedge clk) begin
    l3_t_i <= 20'(l2_q_i >>> (5'd11 + {1'b0, scale}));
    l3_t_q <= 20'(l2_q_q >>> (5'd11 + {1'b0, scale}));
    l3_z_i <= l2_z_i;
    l3_z_q <= l2_z_q;
  end

  // Subtract and saturate
  det_saturate #(
    .WIDTH (21)
  ) u_sat_i (
    .value  (21'(l3_z_i) - 21'(l3_t_i)),
    .result (cancel_i)
  );

  det_saturate #(
    .WIDTH (21)
  ) u_sat_q (
    .value  (21'(l3_z_q) - 21'(l3_t_q)),
    .result (cancel_q)
  );

  always_ff @(posedge clk) begin
    l4_z_i <= cancel_i;
    l4_z_q <= cancel_q;
  end

  // Match the estimate
  always_ff @(posedge clk) begin
    l5_ii <= h_i[4] * l4_z_i;
    l5_qq <= h_q[4] * l4_z_q;
    l5_iq <= h_i[4] * l4_z_q;
    l5_qi <= h_q[4] * l4_z_i;
  end

  always_ff @(posedge clk) begin
    l6_p_i <= 21'((29'(l5_ii) + 29'(l5_qq) + 29'sd128) >>> 8);
    l6_p_q <= 21'((29'(l5_iq) - 29'(l5_qi) + 29'sd128) >>> 8);
  end

  // Weight and accumulate
  always_ff @(posedge clk) begin
    l7_wp_i <= $signed({1'b0, w[6]}) * l6_p_i;
    l7_wp_q <= $signed({1'b0, w[6]}) * l6_p_q;
  end

  always_ff @(posedge clk) begin
    num_i <= (start[7] ? 32'sd0 : num_i) + 32'(l7_wp_i);
    num_q <= (start[7] ? 32'sd0 : num_q) + 32'(l7_wp_q);
  end

endmodule
