// Head offsets and ICI taps
module est_offset
  import pusch_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  distance,
  input  logic [79:0] correlation_i,
  input  logic [79:0] correlation_q,
  output logic        done,
  output logic [15:0] step_a,
  output logic [15:0] step_b,
  output logic [95:0] taps
);

  typedef enum logic [4:0] {
    PH_ABS,
    PH_ORDER,
    PH_LEAD,
    PH_SHIFT_AMOUNT,
    PH_SCALE,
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

  typedef logic [10:0] recip_slope_t [16];
  typedef logic [9:0] atan_slope_t [16];
  typedef logic signed [11:0] tap_table_t [65];
  typedef logic signed [7:0] tap_slope_t [64];

  // Derive the slope tables from the interpolation points
  function automatic recip_slope_t recip_slopes();
    recip_slope_t slopes;
    for (int j = 0; j < 16; j++) begin
      slopes[j] = 11'(RECIP_TABLE[j] - RECIP_TABLE[j+1]);
    end
    return slopes;
  endfunction

  function automatic atan_slope_t atan_slopes();
    atan_slope_t slopes;
    for (int j = 0; j < 16; j++) begin
      slopes[j] = 10'(ATAN_TABLE[j+1] - ATAN_TABLE[j]);
    end
    return slopes;
  endfunction

  function automatic tap_slope_t tap_slopes(tap_table_t points);
    tap_slope_t slopes;
    for (int e = 0; e < 64; e++) begin
      slopes[e] = 8'(points[e+1] - points[e]);
    end
    return slopes;
  endfunction

  localparam recip_slope_t RECIP_SLOPE = recip_slopes();
  localparam atan_slope_t ATAN_SLOPE = atan_slopes();
  localparam tap_slope_t TAP_SLOPE_M2 = tap_slopes(TAP_TABLE_M2);
  localparam tap_slope_t TAP_SLOPE_M1 = tap_slopes(TAP_TABLE_M1);
  localparam tap_slope_t TAP_SLOPE_P1 = tap_slopes(TAP_TABLE_P1);
  localparam tap_slope_t TAP_SLOPE_P2 = tap_slopes(TAP_TABLE_P2);

  phase_t phase;
  logic   busy;
  logic   head;
  logic   work_clk;

  // working registers
  logic [39:0]        larger;
  logic [39:0]        smaller;
  logic               sign_x;
  logic               sign_y;
  logic               swap;
  logic               zero;
  logic [5:0]         lead;
  logic [4:0]         shift;
  logic [4:0]         n;
  logic signed [16:0] mul_a;
  logic [11:0]        mul_b;
  logic signed [29:0] mul_p;
  logic [15:0]        angle;

  logic signed [39:0] x;
  logic signed [39:0] y;
  logic [5:0]         lead_one;
  logic [15:0]        widened;
  logic [40:0]        ratio;
  logic [15:0]        quotient;
  logic               negate;
  logic [1:0]         quadrant;
  logic [15:0]        folded;
  logic [17:0]        step_recip;
  logic signed [31:0] step_sum;
  logic [15:0]        step;
  logic [15:0]        tap_phase;
  logic [5:0]         tap_index;
  logic signed [11:0] tap_base;
  logic signed [11:0] tap_value;
  logic [3:0]         tap_write;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= PH_ABS;
      head <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        phase <= PH_ABS;
        head <= 1'b0;
      end else if (busy) begin
        if (phase == PH_TAP_P2_SUM) begin
          phase <= PH_ABS;
          head <= 1'b1;
          if (head) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end else begin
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

  // select the head's correlation
  assign x = head ? correlation_i[79:40] : correlation_i[39:0];
  assign y = head ? correlation_q[79:40] : correlation_q[39:0];

  // find the leading one
  always_comb begin
    lead_one = '0;
    for (int b = 0; b < 40; b++) begin
      if (larger[b]) begin
        lead_one = 6'(b);
      end
    end
  end

  // normalize for the reciprocal
  assign widened = 16'({larger[23:0], 15'd0} >> n);

  // scale the ratio and clamp it to 16 bits
  assign ratio = {larger, 1'b0} >> n;
  assign quotient = (ratio[40:16] != '0) ? 16'hFFFF : ratio[15:0];

  // Fold the three octant corrections into one negation and a quadrant
  // offset. The sign of the result flips once for each correction taken.
  assign negate = swap ^ sign_x ^ sign_y;
  assign quadrant = {swap ? sign_y : sign_x, swap};
  assign folded = (negate ? -angle : angle) + {quadrant, 14'd0};

  // step = (theta * SR) >>> 16 from two partial products
  assign step_recip = STEP_RECIP_TABLE[distance];
  assign step_sum = $signed(larger[31:0]) + (32'(mul_p) <<< 12);
  assign step = 16'(step_sum >>> 16);

  // tap interpolation
  assign tap_phase = (head ? step_b : step_a) ^ 16'h8000;
  assign tap_index = tap_phase[15:10];

  always_comb begin
    tap_base = TAP_TABLE_M2[{1'b0, tap_index}];
    tap_write = '0;
    case (phase)
      PH_TAP_P1: begin
        tap_write = 4'b0001;
      end
      PH_TAP_P2: begin
        tap_base = TAP_TABLE_M1[{1'b0, tap_index}];
        tap_write = 4'b0010;
      end
      PH_TAP_P1_SUM: begin
        tap_base = TAP_TABLE_P1[{1'b0, tap_index}];
        tap_write = 4'b0100;
      end
      PH_TAP_P2_SUM: begin
        tap_base = TAP_TABLE_P2[{1'b0, tap_index}];
        tap_write = 4'b1000;
      end
      default: begin
      end
    endcase
  end

  assign tap_value = tap_base + 12'(mul_p >>> 10);

  // angle, step and tap arithmetic
  always_ff @(posedge work_clk) begin
    mul_p <= mul_a * $signed({1'b0, mul_b});
    case (phase)
      PH_ABS: begin
        larger <= x[39] ? 40'(-x) : x;
        smaller <= y[39] ? 40'(-y) : y;
        sign_x <= x[39];
        sign_y <= y[39];
      end
      PH_ORDER: begin
        swap <= smaller > larger;
        zero <= (larger == '0) && (smaller == '0);
        if (smaller > larger) begin
          larger <= smaller;
          smaller <= larger;
        end
      end
      PH_LEAD: begin
        lead <= lead_one;
      end
      PH_SHIFT_AMOUNT: begin
        shift <= (lead > 6'd23) ? 5'(lead - 6'd23) : 5'd0;
        n <= (lead > 6'd23) ? 5'd23 : lead[4:0];
      end
      PH_SCALE: begin
        larger <= larger >> shift;
        smaller <= smaller >> shift;
      end
      PH_NORMALIZE: begin
        larger <= {24'd0, widened};
      end
      PH_RECIP_OPERANDS: begin
        mul_a <= 17'(RECIP_SLOPE[larger[14:11]]);
        mul_b <= {1'b0, larger[10:0]};
      end
      PH_RECIP: begin
        mul_a <= 17'(RECIP_TABLE[{1'b0, larger[14:11]}] - 16'(mul_p >>> 11));
        mul_b <= smaller[11:0];
      end
      PH_RATIO_LOW: begin
        mul_b <= smaller[23:12];
      end
      PH_RATIO_HIGH: begin
        larger <= 40'(mul_p);
      end
      PH_RATIO_SUM: begin
        larger <= larger + (40'(mul_p) << 12);
      end
      PH_RATIO: begin
        smaller <= {24'd0, quotient};
      end
      PH_ATAN_OPERANDS: begin
        mul_a <= 17'(ATAN_SLOPE[smaller[15:12]]);
        mul_b <= smaller[11:0];
      end
      PH_ATAN: begin
        angle <= ATAN_TABLE[{1'b0, smaller[15:12]}] + 16'(mul_p >>> 12);
      end
      PH_UNFOLD: begin
        angle <= zero ? 16'd0 : folded;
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
        mul_a <= 17'(TAP_SLOPE_M2[tap_index]);
        mul_b <= {2'd0, tap_phase[9:0]};
      end
      PH_TAP_M1: begin
        mul_a <= 17'(TAP_SLOPE_M1[tap_index]);
      end
      PH_TAP_P1: begin
        mul_a <= 17'(TAP_SLOPE_P1[tap_index]);
      end
      PH_TAP_P2: begin
        mul_a <= 17'(TAP_SLOPE_P2[tap_index]);
      end
      default: begin
      end
    endcase
  end

  // results per head
  logic [15:0] result_step [2];
  logic [47:0] result_taps [2];

  for (genvar h = 0; h < 2; h++) begin : g_result
    logic        result_clk;
    logic [15:0] head_step;
    logic [47:0] head_taps;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (busy && (head == h[0]) && (phase == PH_STEP || tap_write != '0)),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (phase == PH_STEP) begin
        head_step <= step;
      end
      for (int k = 0; k < 4; k++) begin
        if (tap_write[k]) begin
          head_taps[12*k +: 12] <= tap_value;
        end
      end
    end

    assign result_step[h] = head_step;
    assign result_taps[h] = head_taps;
  end

  assign step_a = result_step[0];
  assign step_b = result_step[1];
  assign taps = {result_taps[1], result_taps[0]};

endmodule
