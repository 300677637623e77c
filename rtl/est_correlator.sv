// DMRS symbol correlation per head
module est_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_head,
  input  logic [95:0] in_first,
  input  logic [95:0] in_second,
  output logic        busy,
  output logic [79:0] correlation_i,
  output logic [79:0] correlation_q
);

  logic        operand_clk;
  logic        dot_clk;
  logic        sum_clk;

  logic        real_pending;
  logic        imag_pending;
  logic        operand_head;
  logic [95:0] first;
  logic [95:0] second;

  logic              dot_valid;
  logic              dot_imag;
  logic              dot_head;
  logic signed [24:0] dot [4];
  logic signed [24:0] dot_next [4];

  logic              sum_valid;
  logic              sum_imag;
  logic              sum_head;
  logic signed [26:0] sum;

  // control of the two passes per word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_pending <= 1'b0;
      imag_pending <= 1'b0;
      dot_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      real_pending <= in_valid;
      imag_pending <= real_pending;
      dot_valid <= real_pending || imag_pending;
      sum_valid <= dot_valid;
    end
  end

  assign busy = real_pending || imag_pending || dot_valid || sum_valid;

  // A word takes the products two cycles, real part first. The request
  // spacing keeps responses two cycles apart, which this relies on.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && real_pending));
    end
  end

  // operands
  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_head <= in_head;
    first <= in_first;
    second <= in_second;
  end

  // conj(h1) * h2, real part then imaginary part
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [11:0] first_i;
      logic signed [11:0] first_q;
      logic signed [11:0] second_i;
      logic signed [11:0] second_q;
      logic signed [11:0] other_i;
      logic signed [11:0] other_q;
      logic signed [23:0] product_i;
      logic signed [23:0] product_q;
      first_i = first[24*k +: 12];
      first_q = first[24*k+12 +: 12];
      second_i = second[24*k +: 12];
      second_q = second[24*k+12 +: 12];
      other_i = imag_pending ? second_q : second_i;
      other_q = imag_pending ? second_i : second_q;
      product_i = 24'(first_i) * 24'(other_i);
      product_q = 24'(first_q) * 24'(other_q);
      if (imag_pending) begin
        dot_next[k] = 25'(product_i) - 25'(product_q);
      end else begin
        dot_next[k] = 25'(product_i) + 25'(product_q);
      end
    end
  end

  clock_gate u_dot_gate (
    .clk     (clk),
    .enable  (real_pending || imag_pending),
    .scan_en (scan_en),
    .gclk    (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    dot_imag <= imag_pending;
    dot_head <= operand_head;
    dot <= dot_next;
  end

  // add the four branches
  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (dot_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_imag <= dot_imag;
    sum_head <= dot_head;
    sum <= 27'(dot[0]) + 27'(dot[1]) + 27'(dot[2]) + 27'(dot[3]);
  end

  // accumulate per head, real and imaginary
  for (genvar h = 0; h < 2; h++) begin : g_head
    logic               real_clk;
    logic               imag_clk;
    logic signed [39:0] real_total;
    logic signed [39:0] imag_total;
    logic               real_add;
    logic               imag_add;

    assign real_add = sum_valid && !sum_imag && (sum_head == h[0]);
    assign imag_add = sum_valid && sum_imag && (sum_head == h[0]);

    clock_gate u_real_gate (
      .clk     (clk),
      .enable  (clear || real_add),
      .scan_en (scan_en),
      .gclk    (real_clk)
    );

    clock_gate u_imag_gate (
      .clk     (clk),
      .enable  (clear || imag_add),
      .scan_en (scan_en),
      .gclk    (imag_clk)
    );

    always_ff @(posedge real_clk) begin
      real_total <= clear ? '0 : real_total + 40'(sum);
    end

    always_ff @(posedge imag_clk) begin
      imag_total <= clear ? '0 : imag_total + 40'(sum);
    end

    assign correlation_i[40*h +: 40] = real_total;
    assign correlation_q[40*h +: 40] = imag_total;
  end

endmodule
