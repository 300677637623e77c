// Interpolated sine
module disp_sine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [15:0]        phase,
  output logic               out_valid,
  output logic signed [15:0] value
);

  typedef logic [8:0] delta_table_t [65];

  // Rise from each table point to the next, zero past the quarter
  function automatic delta_table_t sine_deltas();
    delta_table_t deltas;
    for (int k = 0; k < 64; k++) begin
      deltas[k] = 9'(pusch_tables_pkg::SINE_TABLE[k+1] - pusch_tables_pkg::SINE_TABLE[k]);
    end
    deltas[64] = '0;
    return deltas;
  endfunction

  localparam delta_table_t SINE_DELTA = sine_deltas();

  logic [4:0]  valid_pipe;
  logic [14:0] folded;
  logic [3:0]  negate_pipe;
  logic [14:0] base;
  logic [8:0]  delta;
  logic [7:0]  fraction;
  logic [8:0]  rise;
  logic [14:0] base_delayed;
  logic [14:0] magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
    end
  end

  // Fold the phase into the first quadrant
  always_ff @(posedge clk) begin
    folded <= phase[14] ? 15'd16384 - {1'b0, phase[13:0]} : {1'b0, phase[13:0]};
    negate_pipe[0] <= phase[15];
  end

  // Look up the table point and its rise
  always_ff @(posedge clk) begin
    base <= pusch_tables_pkg::SINE_TABLE[folded[14:8]][14:0];
    delta <= SINE_DELTA[folded[14:8]];
    fraction <= folded[7:0];
    negate_pipe[1] <= negate_pipe[0];
  end

  // Interpolate
  always_ff @(posedge clk) begin
    rise <= 9'((17'(delta) * 17'(fraction)) >> 8);
    base_delayed <= base;
    negate_pipe[2] <= negate_pipe[1];
  end

  always_ff @(posedge clk) begin
    magnitude <= base_delayed + 15'(rise);
    negate_pipe[3] <= negate_pipe[2];
  end

  // Apply the sign of quadrants 2 and 3
  always_ff @(posedge clk) begin
    value <= negate_pipe[3] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  end

  assign out_valid = valid_pipe[4];

endmodule
