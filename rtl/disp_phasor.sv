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
  logic [4:0]         valid_pipe;
  logic [4:0]         cosine_pipe;
  logic signed [15:0] step;
  logic [15:0]        step_delayed;
  logic [15:0]        step_triple;
  logic [4:0]         distance_delayed;
  logic [15:0]        part_low;
  logic [15:0]        part_mid;
  logic [15:0]        part_top;
  logic [15:0]        part_top_delayed;
  logic [15:0]        sum_low;
  logic [15:0]        phase;
  logic               sine_valid;
  logic signed [15:0] sine_value;
  logic               phasor_clk;

  function automatic logic [15:0] digit_multiple(logic [1:0] digit, logic [15:0] once, logic [15:0] triple);
    case (digit)
      2'd0: return '0;
      2'd1: return once;
      2'd2: return once << 1;
      default: return triple;
    endcase
  endfunction

  // Count the four evaluations: cos A, sin A, cos B, sin B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
      result_count <= '0;
      busy <= 1'b0;
      valid_pipe <= '0;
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
      valid_pipe <= {valid_pipe[3:0], issuing};
    end
  end

  // Take the symbol distance from the first DMRS symbol
  always_ff @(posedge clk) begin
    if (start) begin
      distance <= $signed({1'b0, symbol}) - $signed({1'b0, sym1});
    end
  end

  // Pick the head's step
  always_ff @(posedge clk) begin
    step <= issue_count[1] ? $signed(step_b) : $signed(step_a);
    cosine_pipe[0] <= !issue_count[0];
  end

  // Multiply by the distance with one adder a stage: form three times the step,
  // select a multiple for each two-bit digit, add them, then take off the sign bit
  always_ff @(posedge clk) begin
    step_triple <= 16'(step) + (16'(step) << 1);
    step_delayed <= 16'(step);
    distance_delayed <= distance;
    cosine_pipe[1] <= cosine_pipe[0];
  end

  always_ff @(posedge clk) begin
    part_low <= digit_multiple(distance_delayed[1:0], step_delayed, step_triple);
    part_mid <= digit_multiple(distance_delayed[3:2], step_delayed, step_triple) << 2;
    part_top <= distance_delayed[4] ? step_delayed << 4 : 16'd0;
    cosine_pipe[2] <= cosine_pipe[1];
  end

  always_ff @(posedge clk) begin
    sum_low <= part_low + part_mid;
    part_top_delayed <= part_top;
    cosine_pipe[3] <= cosine_pipe[2];
  end

  always_ff @(posedge clk) begin
    phase <= sum_low - part_top_delayed;
    cosine_pipe[4] <= cosine_pipe[3];
  end

  disp_sine u_sine (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid_pipe[4]),
    .phase     (phase),
    .quarter   (cosine_pipe[4]),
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
