// Head offsets and ICI taps
module est_offset
  import pusch_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  distance,
  output logic [1:0]  total_select,
  input  logic [39:0] total,
  output logic        done,
  output logic [15:0] step_a,
  output logic [15:0] step_b,
  output logic [95:0] taps
);

  typedef enum logic [4:0] {
    PH_ABS_X,
    PH_ABS_Y,
    PH_ORDER,
    PH_NORMALIZE,
    PH_RECIP_OPERANDS,
    PH_RECIP_PRODUCT,
    PH_RECIP,
    PH_RATIO_LOW,
    PH_RATIO_HIGH,
    PH_RATIO_SUM,
    PH_RATIO,
    PH_ATAN_OPERANDS,
    PH_ATAN_PRODUCT,
    PH_ATAN,
    PH_UNFOLD,
    PH_STEP_LOW,
    PH_STEP_HIGH,
    PH_STEP_PRODUCT,
    PH_STEP,
    PH_TAP_M2,
    PH_TAP_M1,
    PH_TAP_P1,
    PH_TAP_P2,
    PH_TAP_P1_SUM,
    PH_TAP_P2_SUM
  } phase_t;

  typedef logic [15:0] slope_table_t [16];
  typedef logic signed [11:0] tap_table_t [65];
  typedef logic signed [12:0] tap_slope_t [64];

  // Derive the slope tables from the interpolation points
  function automatic slope_table_t recip_slopes();
    slope_table_t slopes;
    for (int j = 0; j < 16; j++) begin
      slopes[j] = RECIP_TABLE[j] - RECIP_TABLE[j+1];
    end
    return slopes;
  endfunction

  function automatic slope_table_t atan_slopes();
    slope_table_t slopes;
    for (int j = 0; j < 16; j++) begin
      slopes[j] = ATAN_TABLE[j+1] - ATAN_TABLE[j];
    end
    return slopes;
  endfunction

  function automatic tap_slope_t tap_slopes(tap_table_t points);
    tap_slope_t slopes;
    for (int e = 0; e < 64; e++) begin
      slopes[e] = 13'(points[e+1]) - 13'(points[e]);
    end
    return slopes;
  endfunction

  localparam slope_table_t RECIP_SLOPE = recip_slopes();
  localparam slope_table_t ATAN_SLOPE = atan_slopes();
  localparam tap_slope_t TAP_SLOPE_M2 = tap_slopes(TAP_TABLE_M2);
  localparam tap_slope_t TAP_SLOPE_M1 = tap_slopes(TAP_TABLE_M1);
  localparam tap_slope_t TAP_SLOPE_P1 = tap_slopes(TAP_TABLE_P1);
  localparam tap_slope_t TAP_SLOPE_P2 = tap_slopes(TAP_TABLE_P2);

  phase_t phase;
  logic   busy;
  logic   head;
  logic   work_clk;
  logic   normalized;

  // working registers
  logic [39:0]        larger;
  logic [39:0]        smaller;
  logic               sign_x;
  logic               sign_y;
  logic               swap;
  logic               zero;
  logic signed [16:0] mul_a;
  logic [11:0]        mul_b;
  logic signed [29:0] mul_p;

  logic [15:0]        angle;
  logic [40:0]        add_a;
  logic [40:0]        add_b;
  logic               add_invert;
  logic [40:0]        add_sum;
  logic [3:0]         ratio_index;
  logic [15:0]        quotient;
  logic               negate;
  logic [1:0]         quadrant;
  logic [17:0]        step_recip;
  logic [15:0]        tap_phase;
  logic [6:0]         tap_index;
  logic signed [11:0] tap_base;
  logic signed [11:0] tap_value;
  logic               tap_write;

  // step through the phases
  assign normalized = zero || (larger[39:23] == 17'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= PH_ABS_X;
      head <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        phase <= PH_ABS_X;
        head <= 1'b0;
      end else if (busy) begin
        if (phase == PH_TAP_P2_SUM) begin
          phase <= PH_ABS_X;
          head <= 1'b1;
          if (head) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end else if (phase != PH_NORMALIZE || normalized) begin
          phase <= phase_t'(phase + 1'b1);
        end
      end
    end
  end

  clock_gate u_work_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  // read the head's correlation, real part first
  assign total_select = {head, phase == PH_ABS_Y};

  // share one wide adder for magnitudes, order, ratio and step sums
  always_comb begin
    add_a = '0;
    add_b = 41'(mul_p) << 12;
    add_invert = 1'b0;
    case (phase)
      PH_ABS_X, PH_ABS_Y: begin
        add_b = {total[39], total};
        add_invert = total[39];
      end
      PH_ORDER: begin
        add_a = {1'b0, larger};
        add_b = {1'b0, smaller};
        add_invert = 1'b1;
      end
      default: begin
        add_a = {larger[39], larger};
      end
    endcase
  end

  assign add_sum = add_a + (add_b ^ {41{add_invert}}) + 41'(add_invert);

  // Scale to 24 bits with the leading one at bit 23. The ratio then needs
  // no shift by n: (small' * r * 2) >> n equals (small'' * r) >> 22.
  assign ratio_index = larger[22:19];
  assign quotient = (larger[39:38] != '0) ? 16'hFFFF : larger[37:22];

  // Fold the three octant corrections into one negation and a quadrant
  // offset. The sign of the result flips once for each correction taken.
  assign negate = swap ^ sign_x ^ sign_y;
  assign quadrant = {swap ? sign_y : sign_x, swap};

  // The angle replaces the ratio in the lower half of smaller
  assign angle = smaller[15:0];
  assign step_recip = STEP_RECIP_TABLE[distance];

  // interpolate the taps over the phase step
  assign tap_phase = (head ? step_b : step_a) ^ 16'h8000;
  assign tap_index = {1'b0, tap_phase[15:10]};

  always_comb begin
    tap_base = TAP_TABLE_M2[tap_index];
    tap_write = 1'b1;
    case (phase)
      PH_TAP_P1: tap_base = TAP_TABLE_M2[tap_index];
      PH_TAP_P2: tap_base = TAP_TABLE_M1[tap_index];
      PH_TAP_P1_SUM: tap_base = TAP_TABLE_P1[tap_index];
      PH_TAP_P2_SUM: tap_base = TAP_TABLE_P2[tap_index];
      default: tap_write = 1'b0;
    endcase
  end

  assign tap_value = tap_base + 12'(mul_p >>> 10);

  // run the angle and step arithmetic
  always_ff @(posedge work_clk) begin
    mul_p <= mul_a * $signed({1'b0, mul_b});
    case (phase)
      PH_ABS_X: begin
        larger <= add_sum[39:0];
        sign_x <= total[39];
      end
      PH_ABS_Y: begin
        smaller <= add_sum[39:0];
        sign_y <= total[39];
      end
      PH_ORDER: begin
        swap <= add_sum[40];
        zero <= (larger == '0) && (smaller == '0);
        if (add_sum[40]) begin
          larger <= smaller;
          smaller <= larger;
        end
      end
      PH_NORMALIZE: begin
        if (larger[39:24] != '0) begin
          larger <= larger >> 1;
          smaller <= smaller >> 1;
        end else if (!normalized) begin
          larger <= larger << 1;
          smaller <= smaller << 1;
        end
      end
      PH_RECIP_OPERANDS: begin
        mul_a <= 17'(RECIP_SLOPE[ratio_index]);
        mul_b <= {1'b0, larger[18:8]};
      end
      PH_RECIP: begin
        mul_a <= 17'(RECIP_TABLE[{1'b0, ratio_index}] - 16'(mul_p >>> 11));
        mul_b <= smaller[11:0];
      end
      PH_RATIO_LOW: begin
        mul_b <= smaller[23:12];
      end
      PH_RATIO_HIGH: begin
        larger <= 40'(mul_p);
      end
      PH_RATIO_SUM: begin
        larger <= add_sum[39:0];
      end
      PH_RATIO: begin
        smaller <= {24'd0, quotient};
      end
      PH_ATAN_OPERANDS: begin
        mul_a <= 17'(ATAN_SLOPE[smaller[15:12]]);
        mul_b <= smaller[11:0];
      end
      PH_ATAN: begin
        smaller <= {24'd0, ATAN_TABLE[{1'b0, smaller[15:12]}] + 16'(mul_p >>> 12)};
      end
      PH_UNFOLD: begin
        smaller <= {24'd0, zero ? 16'd0 : (negate ? -angle : angle) + {quadrant, 14'd0}};
      end
      PH_STEP_LOW: begin
        mul_a <= 17'($signed(angle));
        mul_b <= step_recip[11:0];
      end
      PH_STEP_HIGH: begin
        mul_b <= {6'd0, step_recip[17:12]};
      end
      PH_STEP_PRODUCT: begin
        larger <= 40'(mul_p);
      end
      PH_TAP_M2: begin
        mul_a <= 17'(TAP_SLOPE_M2[tap_index[5:0]]);
        mul_b <= {2'd0, tap_phase[9:0]};
      end
      PH_TAP_M1: begin
        mul_a <= 17'(TAP_SLOPE_M1[tap_index[5:0]]);
      end
      PH_TAP_P1: begin
        mul_a <= 17'(TAP_SLOPE_P1[tap_index[5:0]]);
      end
      PH_TAP_P2: begin
        mul_a <= 17'(TAP_SLOPE_P2[tap_index[5:0]]);
      end
      default: begin
      end
    endcase
  end

  // keep the results per head, shifting the taps in from the top, k = -2 first
  logic [15:0] result_step [2];
  logic [47:0] result_taps [2];

  for (genvar h = 0; h < 2; h++) begin : g_result
    logic        step_clk;
    logic        taps_clk;
    logic [15:0] head_step;
    logic [47:0] head_taps;

    clock_gate u_step_gate (
      .clk     (clk),
      .enable  (busy && (head == h[0]) && (phase == PH_STEP)),
      .scan_en (scan_en),
      .gclk    (step_clk)
    );

    clock_gate u_taps_gate (
      .clk     (clk),
      .enable  (busy && (head == h[0]) && tap_write),
      .scan_en (scan_en),
      .gclk    (taps_clk)
    );

    always_ff @(posedge step_clk) begin
      head_step <= add_sum[31:16];
    end

    always_ff @(posedge taps_clk) begin
      head_taps <= {tap_value, head_taps[47:12]};
    end

    assign result_step[h] = head_step;
    assign result_taps[h] = head_taps;
  end

  assign step_a = result_step[0];
  assign step_b = result_step[1];
  assign taps = {result_taps[1], result_taps[0]};

endmodule
