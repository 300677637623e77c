// Interpolated reciprocal of den + 4096 and the reliability
module det_recip (
  input  logic        clk,
  input  logic [25:0] den,
  output logic [15:0] r,
  output logic [4:0]  n,
  output logic [11:0] rel
);

  import pusch_tables_pkg::RECIP_TABLE;

  logic [26:0] v;
  logic [26:0] v_lod;
  logic [4:0]  n_lod;
  logic [4:0]  lead_one;
  logic [10:0] fraction;
  logic [3:0]  interval;
  logic [4:0]  n_norm;
  logic [15:0] base;
  logic [10:0] slope;
  logic [10:0] fraction_tab;
  logic [4:0]  n_tab;
  logic [21:0] product;
  logic [15:0] base_mul;
  logic [4:0]  n_mul;
  logic [11:0] rel_stage [6];

  // Offset by 4096
  always_ff @(posedge clk) begin
    v <= {1'b0, den} + 27'd4096;
  end

  // Find the leading one
  always_comb begin
    lead_one = 5'd0;
    for (int b = 0; b < 27; b++) begin
      if (v[b]) begin
        lead_one = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    v_lod <= v;
    n_lod <= lead_one;
  end

  // Normalize to 1.x with the leading one at bit 26
  always_ff @(posedge clk) begin
    interval <= 4'((v_lod << (5'd26 - n_lod)) >> 22);
    fraction <= 11'((v_lod << (5'd26 - n_lod)) >> 11);
    n_norm <= n_lod;
  end

  // Look up the interval
  always_ff @(posedge clk) begin
    base <= RECIP_TABLE[5'(interval)];
    slope <= 11'(RECIP_TABLE[5'(interval)] - RECIP_TABLE[5'(interval) + 5'd1]);
    fraction_tab <= fraction;
    n_tab <= n_norm;
  end

  // Interpolate
  always_ff @(posedge clk) begin
    product <= slope * fraction_tab;
    base_mul <= base;
    n_mul <= n_tab;
  end

  always_ff @(posedge clk) begin
    r <= base_mul - 16'(product >> 11);
    n <= n_mul;
  end

  // Clamp the reliability and align it with r
  always_ff @(posedge clk) begin
    rel_stage[0] <= (den[25:8] > 18'd4095) ? 12'd4095 : den[19:8];
    for (int k = 1; k < 6; k++) begin
      rel_stage[k] <= rel_stage[k-1];
    end
  end

  assign rel = rel_stage[5];

endmodule
