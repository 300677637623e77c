// Chunk headers, derotation and sample writes
module det_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic [95:0]  head_data,
  output logic         pop,
  input  logic [2:0]   out_chunks,
  input  logic [2:0]   pass2_chunks,
  input  logic [7:0]   pass2_free,
  output logic [2:0]   headers,
  output logic [2:0]   written_chunks,
  output logic [7:0]   written_slots,
  output logic [3:0]   desc_symbol [2],
  output logic [1:0]   desc_carrier [2],
  output logic [11:0]  desc_re_base [2],
  output logic [9:0]   desc_prb_base [2],
  output logic         desc_lead [2],
  output logic         desc_trail [2],
  output logic [95:0]  desc_taps [2],
  output logic         wr_valid,
  output logic         wr_head,
  output logic [7:0]   wr_slot,
  output logic [127:0] wr_data
);

  import pusch_pkg::*;

  logic        is_header0;
  logic        is_header1;
  logic        is_sample;
  logic        entry_free;
  logic        sample_free;
  logic [2:0]  writing;
  logic signed [15:0] phasor_c [2];
  logic signed [16:0] phasor_d [2];
  logic signed [16:0] phasor_s [2];
  logic signed [15:0] header_c [2];
  logic signed [15:0] header_s [2];
  logic        phasor_clk;
  logic [7:0]  slot;
  logic [7:0]  last_slot;
  logic        beat_last;
  logic [3:0]  chunk;
  logic [1:0]  carrier;
  logic [9:0]  prb_base;
  logic [11:0] re_base;

  logic        valid [4];
  logic        head [1:3];
  logic [7:0]  slot_tag [1:3];
  logic        last [1:3];
  logic        beat_head;
  logic [7:0]  beat_slot;
  logic        beat_end;
  logic [95:0] samples;
  logic signed [12:0] sample_sum [4];
  logic signed [15:0] pc;
  logic signed [16:0] pc_minus_ps;
  logic signed [16:0] pc_plus_ps;
  logic        beat_clk;

  assign is_header0 = head_valid && (head_kind == KIND_HEADER_0);
  assign is_header1 = head_valid && (head_kind == KIND_HEADER_1);
  assign is_sample = head_valid && !head_kind[1];

  // Hold a header until its descriptor entry has left the output
  assign entry_free = ((headers - out_chunks) != 3'd2);

  // Hold a sample until pass 2 of the previous chunk has read its slot
  assign writing = headers - 3'd1;
  assign sample_free = (pass2_chunks == writing) || (slot < pass2_free);

  always_comb begin
    pop = 1'b0;
    if (is_header0) begin
      pop = entry_free;
    end else if (is_header1) begin
      pop = 1'b1;
    end else if (is_sample) begin
      pop = sample_free;
    end
  end

  // Derive the chunk position
  assign chunk = head_data[HDR_CHUNK_LSB +: 4];
  assign carrier = head_data[HDR_CARRIER_LSB +: 2];
  assign prb_base = ({8'd0, carrier} * 10'd273) + ({6'd0, chunk} * 10'd21);
  assign re_base = ({8'd0, chunk} * 12'd252) - 12'd2;

  // Store the descriptors
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic position_clk;
    logic taps_clk;

    clock_gate u_position_gate (
      .clk     (clk),
      .enable  (is_header0 && pop && (headers[0] == 1'(e))),
      .scan_en (scan_en),
      .gclk    (position_clk)
    );

    clock_gate u_taps_gate (
      .clk     (clk),
      .enable  (is_header1 && (headers[0] == 1'(e))),
      .scan_en (scan_en),
      .gclk    (taps_clk)
    );

    logic [3:0]  symbol_q;
    logic [1:0]  carrier_q;
    logic [11:0] re_base_q;
    logic [9:0]  prb_base_q;
    logic        lead_q;
    logic        trail_q;
    logic [95:0] taps_q;

    always_ff @(posedge position_clk) begin
      symbol_q <= head_data[HDR_SYMBOL_LSB +: 4];
      carrier_q <= carrier;
      re_base_q <= re_base;
      prb_base_q <= prb_base;
      lead_q <= head_data[HDR_LEAD];
      trail_q <= head_data[HDR_TRAIL];
    end

    always_ff @(posedge taps_clk) begin
      taps_q <= head_data;
    end

    assign desc_symbol[e] = symbol_q;
    assign desc_carrier[e] = carrier_q;
    assign desc_re_base[e] = re_base_q;
    assign desc_prb_base[e] = prb_base_q;
    assign desc_lead[e] = lead_q;
    assign desc_trail[e] = trail_q;
    assign desc_taps[e] = taps_q;
  end

  // Keep the phasors of the chunk being written
  clock_gate u_phasor_gate (
    .clk     (clk),
    .enable  (is_header0 && pop),
    .scan_en (scan_en),
    .gclk    (phasor_clk)
  );

  assign header_c[0] = head_data[HDR_COS_A_LSB +: 16];
  assign header_s[0] = head_data[HDR_SIN_A_LSB +: 16];
  assign header_c[1] = head_data[HDR_COS_B_LSB +: 16];
  assign header_s[1] = head_data[HDR_SIN_B_LSB +: 16];

  always_ff @(posedge phasor_clk) begin
    for (int h = 0; h < 2; h++) begin
      phasor_c[h] <= header_c[h];
      phasor_d[h] <= 17'(header_c[h]) - 17'(header_s[h]);
      phasor_s[h] <= 17'(header_c[h]) + 17'(header_s[h]);
    end
    last_slot <= head_data[HDR_TRAIL] ? 8'd255 : 8'd253;
  end

  // Count headers and slots
  assign beat_last = head_kind[0] && (slot == last_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headers <= '0;
      slot <= '0;
    end else if (pop) begin
      if (is_header0) begin
        slot <= head_data[HDR_LEAD] ? 8'd0 : 8'd2;
      end
      if (is_header1) begin
        headers <= headers + 3'd1;
      end
      if (is_sample && head_kind[0]) begin
        slot <= slot + 8'd1;
      end
    end
  end

  // Take the beat into the derotator
  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (is_sample && pop),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    samples <= head_data;
    for (int b = 0; b < 4; b++) begin
      sample_sum[b] <= 13'($signed(head_data[24*b +: 12])) + 13'($signed(head_data[24*b + 12 +: 12]));
    end
    pc <= phasor_c[head_kind[0]];
    pc_minus_ps <= phasor_d[head_kind[0]];
    pc_plus_ps <= phasor_s[head_kind[0]];
    beat_head <= head_kind[0];
    beat_slot <= slot;
    beat_end <= beat_last;
  end

  det_derotate u_derotate (
    .clk         (clk),
    .samples     (samples),
    .sample_sum  (sample_sum),
    .pc          (pc),
    .pc_minus_ps (pc_minus_ps),
    .pc_plus_ps  (pc_plus_ps),
    .rotated     (wr_data)
  );

  // Follow the beat down the derotator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      valid[0] <= is_sample && pop;
      for (int k = 1; k < 4; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    head[1] <= beat_head;
    slot_tag[1] <= beat_slot;
    last[1] <= beat_end;
    for (int k = 2; k < 4; k++) begin
      head[k] <= head[k-1];
      slot_tag[k] <= slot_tag[k-1];
      last[k] <= last[k-1];
    end
  end

  assign wr_valid = valid[3];
  assign wr_head = head[3];
  assign wr_slot = slot_tag[3];

  // Count the slots and chunks written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_chunks <= '0;
      written_slots <= '0;
    end else if (wr_valid && wr_head) begin
      if (last[3]) begin
        written_chunks <= written_chunks + 3'd1;
        written_slots <= '0;
      end else begin
        written_slots <= wr_slot + 8'd1;
      end
    end
  end

endmodule
