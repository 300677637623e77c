// Interpolated sine
module disp_sine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [15:0]        phase,
  input  logic               quarter,
  output logic               out_valid,
  output logic signed [15:0] value
);

  typedef logic [14:0] point_table_t [128];
  typedef logic [10:0] rise_table_t [128];

  // Fill the tables to a power of two, so that no index can pass their end
  function automatic point_table_t sine_points();
    point_table_t points;
    for (int k = 0; k < 128; k++) begin
      points[k] = (k <= 64) ? pusch_tables_pkg::SINE_TABLE[k][14:0] : '0;
    end
    return points;
  endfunction

  // Rise from each table point to the next, once and three times, zero from the quarter on
  function automatic rise_table_t sine_rises(int multiple);
    rise_table_t rises;
    for (int k = 0; k < 128; k++) begin
      rises[k] = '0;
      if (k < 64) begin
        rises[k] = 11'(multiple * (int'(pusch_tables_pkg::SINE_TABLE[k+1]) - int'(pusch_tables_pkg::SINE_TABLE[k])));
      end
    end
    return rises;
  endfunction

  localparam point_table_t SINE_POINT = sine_points();
  localparam rise_table_t SINE_RISE = sine_rises(1);
  localparam rise_table_t SINE_RISE3 = sine_rises(3);

  logic [5:0]  valid_pipe;
  logic [1:0]  quadrant;
  logic [14:0] folded;
  logic [6:0]  point;
  logic [4:0]  negate_pipe;
  logic [14:0] base;
  logic [10:0] digit_product [4];
  logic [12:0] pair_low;
  logic [12:0] pair_high;
  logic [8:0]  rise;
  logic [14:0] base_delayed [2];
  logic [14:0] magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], in_valid};
    end
  end

  // Fold the phase into the first quadrant, a quarter turn on for the cosine
  assign quadrant = phase[15:14] + 2'(quarter);

  always_ff @(posedge clk) begin
    folded <= quadrant[0] ? 15'd16384 - {1'b0, phase[13:0]} : {1'b0, phase[13:0]};
    negate_pipe[0] <= quadrant[1];
  end

  // Look up the table point, and multiply its rise by each two-bit digit of the fraction
  assign point = folded[14:8];

  always_ff @(posedge clk) begin
    base <= SINE_POINT[point];
    for (int j = 0; j < 4; j++) begin
      case (folded[2*j +: 2])
        2'd0: digit_product[j] <= '0;
        2'd1: digit_product[j] <= SINE_RISE[point];
        2'd2: digit_product[j] <= SINE_RISE[point] << 1;
        default: digit_product[j] <= SINE_RISE3[point];
      endcase
    end
    negate_pipe[1] <= negate_pipe[0];
  end

  // Sum the digit products
  always_ff @(posedge clk) begin
    pair_low <= 13'(digit_product[0]) + (13'(digit_product[1]) << 2);
    pair_high <= 13'(digit_product[2]) + (13'(digit_product[3]) << 2);
    base_delayed[0] <= base;
    negate_pipe[2] <= negate_pipe[1];
  end

  always_ff @(posedge clk) begin
    rise <= 9'((17'(pair_low) + (17'(pair_high) << 4)) >> 8);
    base_delayed[1] <= base_delayed[0];
    negate_pipe[3] <= negate_pipe[2];
  end

  always_ff @(posedge clk) begin
    magnitude <= base_delayed[1] + 15'(rise);
    negate_pipe[4] <= negate_pipe[3];
  end

  // Apply the sign of quadrants 2 and 3
  always_ff @(posedge clk) begin
    value <= negate_pipe[4] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  end

  assign out_valid = valid_pipe[5];

endmodule
