// DMRS symbol correlation per head
module est_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  // h1 must hold through the cycle after the word is taken, h2 only while taken
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_head,
  input  logic [95:0] in_first,
  input  logic [95:0] in_second,
  output logic        first_done,
  output logic        busy,
  // accumulator read while idle: {head, imaginary}
  input  logic [1:0]  total_select,
  output logic [39:0] total
);

  logic        take;
  logic        imag_pending;
  logic        imag_head;
  logic        second_clk;
  logic [95:0] second_held;

  logic               product_valid;
  logic               product_imag;
  logic               product_head;
  logic               product_clk;
  logic signed [23:0] product_i [4];
  logic signed [23:0] product_q [4];
  logic signed [23:0] product_i_next [4];
  logic signed [23:0] product_q_next [4];

  logic               dot_valid;
  logic               dot_imag;
  logic               dot_head;
  logic               dot_clk;
  logic signed [24:0] dot [4];

  logic               sum_valid;
  logic [1:0]         sum_target;
  logic               sum_clk;
  logic signed [26:0] sum;

  logic [39:0]        totals [4];
  logic [1:0]         read_select;

  // The real part is formed while the word is taken, the imaginary part in
  // the next cycle from the held h2.
  assign in_ready = !imag_pending;
  assign take = in_valid && in_ready;
  assign first_done = imag_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      imag_pending <= 1'b0;
      product_valid <= 1'b0;
      dot_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      imag_pending <= take;
      product_valid <= take || imag_pending;
      dot_valid <= product_valid;
      sum_valid <= dot_valid;
    end
  end

  assign busy = imag_pending || product_valid || dot_valid || sum_valid;

  clock_gate u_second_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    imag_head <= in_head;
    second_held <= in_second;
  end

  // form conj(h1) * h2 per branch
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [11:0] first_i;
      logic signed [11:0] first_q;
      logic signed [11:0] other_i;
      logic signed [11:0] other_q;
      first_i = in_first[24*k +: 12];
      first_q = in_first[24*k+12 +: 12];
      other_i = imag_pending ? second_held[24*k+12 +: 12] : in_second[24*k +: 12];
      other_q = imag_pending ? second_held[24*k +: 12] : in_second[24*k+12 +: 12];
      product_i_next[k] = 24'(first_i) * 24'(other_i);
      product_q_next[k] = 24'(first_q) * 24'(other_q);
    end
  end

  // Register the products before the add, since the operand select and a
  // multiply-add in one stage miss the period.
  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (take || imag_pending),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_imag <= imag_pending;
    product_head <= imag_pending ? imag_head : in_head;
    for (int k = 0; k < 4; k++) begin
      product_i[k] <= product_i_next[k];
      product_q[k] <= product_q_next[k];
    end
  end

  // combine the two products
  clock_gate u_dot_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    dot_imag <= product_imag;
    dot_head <= product_head;
    for (int k = 0; k < 4; k++) begin
      if (product_imag) begin
        dot[k] <= 25'(product_i[k]) - 25'(product_q[k]);
      end else begin
        dot[k] <= 25'(product_i[k]) + 25'(product_q[k]);
      end
    end
  end

  // add the four branches
  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (dot_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_target <= {dot_head, dot_imag};
    sum <= 27'(dot[0]) + 27'(dot[1]) + 27'(dot[2]) + 27'(dot[3]);
  end

  // accumulate through one adder, which the offset unit reads when idle
  assign read_select = sum_valid ? sum_target : total_select;
  assign total = totals[read_select];

  for (genvar t = 0; t < 4; t++) begin : g_total
    logic        total_clk;
    logic [39:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || (sum_valid && sum_target == 2'(t))),
      .scan_en (scan_en),
      .gclk    (total_clk)
    );

    always_ff @(posedge total_clk) begin
      value <= clear ? '0 : total + 40'(sum);
    end

    assign totals[t] = value;
  end

endmodule
