// Per-RE normalization, slicer and word assembly
module det_tail #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [31:0] lane_num_i [LANES],
  input  logic signed [31:0] lane_num_q [LANES],
  input  logic               tag_valid,
  input  logic               tag_pass2,
  input  logic [7:0]         tag_slot,
  input  logic               tag_entry,
  input  logic               tag_end,
  input  logic [15:0]        tag_r,
  input  logic [5:0]         tag_shift,
  input  logic [11:0]        tag_rel,
  input  logic [1:0]         qam,
  input  logic [3:0]         desc_symbol [2],
  input  logic [1:0]         desc_carrier [2],
  input  logic [11:0]        desc_re_base [2],
  output logic               out_push,
  output logic [62:0]        out_entry,
  output logic [2:0]         out_chunks,
  output logic               dec_write,
  output logic [7:0]         dec_slot,
  output logic [7:0]         dec_word,
  output logic [2:0]         dec_chunks,
  output logic [7:0]         dec_slots
);

  import pusch_pkg::*;

  typedef struct packed {
    logic        valid;
    logic        pass2;
    logic [7:0]  slot;
    logic        entry;
    logic        last;
    logic [15:0] r;
    logic [5:0]  shift;
    logic [11:0] rel;
  } tag_t;

  typedef struct packed {
    logic        valid;
    logic        pass2;
    logic [7:0]  slot;
    logic        entry;
    logic        last;
    logic [11:0] rel;
  } late_t;

  tag_t               early;
  late_t              late;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [31:0] current;
  logic signed [31:0] next_q;
  logic               first;
  logic               second;
  logic [5:0]         is_i;
  logic [5:0]         is_q;

  logic [31:0]        t1_low;
  logic signed [32:0] t1_high;
  logic signed [47:0] t2_product;
  logic signed [47:0] t3_shifted;
  logic signed [17:0] t4_clamped;
  logic signed [15:0] t5_soft;
  logic [3:0]         t6_code;
  logic [15:0]        soft_i;
  logic [3:0]         code_i;
  logic signed [6:0]  level;
  logic signed [6:0]  level_max;
  logic [3:0]         code;
  logic [11:0]        re;

  // Combine the lanes
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int l = 0; l < LANES; l++) begin
      sum_i = sum_i + lane_num_i[l];
      sum_q = sum_q + lane_num_q[l];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current <= sum_i;
      next_q <= sum_q;
    end else begin
      current <= next_q;
    end
  end

  // Keep the tag of the RE in the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early.valid <= 1'b0;
    end else if (load) begin
      early.valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      early.pass2 <= tag_pass2;
      early.slot <= tag_slot;
      early.entry <= tag_entry;
      early.last <= tag_end;
      early.r <= tag_r;
      early.shift <= tag_shift;
      early.rel <= tag_rel;
    end
  end

  // Two lanes load a new RE before the last one leaves.
  if (LANES == 2) begin : g_late
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late.valid <= 1'b0;
      end else if (load) begin
        late.valid <= early.valid;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        late.pass2 <= early.pass2;
        late.slot <= early.slot;
        late.entry <= early.entry;
        late.last <= early.last;
        late.rel <= early.rel;
      end
    end
  end else begin : g_early
    assign late = '{early.valid, early.pass2, early.slot, early.entry, early.last, early.rel};
  end

  // Step I and then Q through the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
      is_i <= '0;
      is_q <= '0;
    end else begin
      first <= load;
      second <= first;
      is_i <= {is_i[4:0], first};
      is_q <= {is_q[4:0], second};
    end
  end

  // Multiply by r in two halves
  always_ff @(posedge clk) begin
    t1_low <= 32'(current[15:0]) * 32'(early.r);
    t1_high <= $signed(current[31:16]) * $signed({1'b0, early.r});
  end

  always_ff @(posedge clk) begin
    t2_product <= 48'(t1_high <<< 16) + 48'({1'b0, t1_low});
  end

  // Shift by n + 6 - s, clamp and round the last bit
  always_ff @(posedge clk) begin
    t3_shifted <= t2_product >>> early.shift;
  end

  always_ff @(posedge clk) begin
    if (t3_shifted > 48'sd65534) begin
      t4_clamped <= 18'sd65534;
    end else if (t3_shifted < -48'sd65537) begin
      t4_clamped <= -18'sd65537;
    end else begin
      t4_clamped <= t3_shifted[17:0];
    end
  end

  always_ff @(posedge clk) begin
    t5_soft <= 16'((t4_clamped + 18'sd1) >>> 1);
  end

  // Slice with qam + 1 bits per dimension
  assign level = t5_soft[15:9];
  assign level_max = 7'sd1 <<< qam;

  always_comb begin
    if (level >= level_max) begin
      code = 4'(level_max + level_max - 7'sd1);
    end else if (level < -level_max) begin
      code = 4'd0;
    end else begin
      code = 4'(level + level_max);
    end
  end

  always_ff @(posedge clk) begin
    t6_code <= code;
  end

  // Assemble the soft symbol word
  always_ff @(posedge clk) begin
    if (is_i[4]) begin
      soft_i <= t5_soft;
    end
    if (is_i[5]) begin
      code_i <= t6_code;
    end
  end

  assign re = desc_re_base[late.entry] + {4'd0, late.slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_chunks <= '0;
    end else if (out_push && late.last) begin
      out_chunks <= out_chunks + 3'd1;
    end
  end

  // The output FIFO registers the word, with the last flag above the position.
  assign out_push = is_q[4] && late.valid && late.pass2;

  always_comb begin
    out_entry = '0;
    out_entry[OUT_I_LSB +: 16] = soft_i;
    out_entry[OUT_Q_LSB +: 16] = t5_soft;
    out_entry[OUT_REL_LSB +: 12] = late.rel;
    out_entry[OUT_SYMBOL_LSB +: 4] = desc_symbol[late.entry];
    out_entry[OUT_CARRIER_LSB +: 2] = desc_carrier[late.entry];
    out_entry[OUT_RE_LSB +: 12] = re;
    out_entry[62] = late.last;
  end

  // Write the decision word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_write <= 1'b0;
      dec_chunks <= '0;
      dec_slots <= '0;
    end else begin
      dec_write <= is_q[5] && late.valid && !late.pass2;
      if (is_q[5] && late.valid && !late.pass2) begin
        if (late.last) begin
          dec_chunks <= dec_chunks + 3'd1;
          dec_slots <= '0;
        end else begin
          dec_slots <= late.slot + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_q[5]) begin
      dec_slot <= late.slot;
      dec_word <= {t6_code, code_i};
    end
  end

endmodule
