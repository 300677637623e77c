// Sample derotation, four branches a cycle
module det_derotate (
  input  logic                clk,
  input  logic [95:0]         samples,
  input  logic signed [15:0]  pc,
  input  logic signed [15:0]  ps,
  output logic [127:0]        rotated
);

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic signed [27:0] ic;
    logic signed [27:0] qs;
    logic signed [27:0] qc;
    logic signed [27:0] is;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;

    assign y_i = samples[24*b +: 12];
    assign y_q = samples[24*b + 12 +: 12];

    // Multiply by the phasor
    always_ff @(posedge clk) begin
      ic <= y_i * pc;
      qs <= y_q * ps;
      qc <= y_q * pc;
      is <= y_i * ps;
    end

    // Add and round by 2^12
    always_ff @(posedge clk) begin
      sum_i <= 17'((29'(ic) + 29'(qs) + 29'sd2048) >>> 12);
      sum_q <= 17'((29'(qc) - 29'(is) + 29'sd2048) >>> 12);
    end

    // Saturate to 16 bits
    logic signed [15:0] sat_i;
    logic signed [15:0] sat_q;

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
