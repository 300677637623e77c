// Symbol phasors of both heads
module disp_phasor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  symbol,
  input  logic [3:0]  sym1,
  input  logic [15:0] step_a,
  input  logic [15:0] step_b,
  output logic        busy,
  output logic [63:0] phasors
);

  logic signed [4:0]  distance;
  logic               issuing;
  logic [1:0]         issue_count;
  logic [1:0]         result_count;
  logic signed [15:0] step;
  logic [15:0]        phase;
  logic               phase_valid;
  logic               sine_valid;
  logic signed [15:0] sine_value;
  logic               phasor_clk;

  // Count the four evaluations: cos A, sin A, cos B, sin B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
      result_count <= '0;
      busy <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
        busy <= 1'b1;
      end else if (issuing && issue_count == 2'd3) begin
        issuing <= 1'b0;
      end
      if (issuing) begin
        issue_count <= issue_count + 1'b1;
      end
      if (sine_valid) begin
        result_count <= result_count + 1'b1;
        if (result_count == 2'd3) begin
          busy <= 1'b0;
        end
      end
      phase_valid <= issuing;
    end
  end

  // Take the symbol distance from the first DMRS symbol
  always_ff @(posedge clk) begin
    if (start) begin
      distance <= $signed({1'b0, symbol}) - $signed({1'b0, sym1});
    end
  end

  // Form the phase, a quarter turn ahead for the cosine
  assign step = issue_count[1] ? $signed(step_b) : $signed(step_a);

  always_ff @(posedge clk) begin
    phase <= 16'(step * distance) + {1'b0, !issue_count[0], 14'd0};
  end

  disp_sine u_sine (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (phase_valid),
    .phase     (phase),
    .out_valid (sine_valid),
    .value     (sine_value)
  );

  // Shift the results in, cos A ending in the low bits
  clock_gate u_phasor_gate (
    .clk     (clk),
    .enable  (sine_valid),
    .scan_en (scan_en),
    .gclk    (phasor_clk)
  );

  always_ff @(posedge phasor_clk) begin
    phasors <= {sine_value, phasors[63:16]};
  end

endmodule
