// Output merge
module merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   part_valid,
  input  logic [255:0] part_data,
  input  logic [3:0]   part_last,
  output logic [3:0]   part_ready,
  output logic         m_sym_tvalid,
  input  logic         m_sym_tready,
  output logic [63:0]  m_sym_tdata,
  output logic [1:0]   m_sym_tid,
  output logic         m_sym_tlast,
  output logic [3:0]   chunk_done,
  output logic         symbol_sent
);

  logic [3:0]  take;
  logic [3:0]  held;
  logic [3:0]  held_next;
  logic [62:0] held_word [4];
  logic [61:0] out_fields;
  logic [3:0]  held_clk;
  logic [1:0]  first;
  logic [1:0]  grant;
  logic        grant_valid;
  logic        out_valid;
  logic        load_out;
  logic        sent;
  logic        out_clk;
  logic        out_last;

  // Hold one word per partition; the ready register admits the next one
  assign take = part_valid & part_ready;

  for (genvar k = 0; k < 4; k++) begin : g_part
    clock_gate u_gate (
      .clk     (clk),
      .enable  (take[k]),
      .scan_en (scan_en),
      .gclk    (held_clk[k])
    );

    logic [62:0] word;
    logic        unused_reserved;

    always_ff @(posedge held_clk[k]) begin
      word <= {part_last[k], part_data[64*k +: 62]};
    end

    assign held_word[k] = word;
    assign unused_reserved = ^part_data[64*k+62 +: 2];
  end

  // Pick the next held word round-robin
  always_comb begin
    grant = first;
    grant_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!grant_valid && held[2'(first + 2'(i))]) begin
        grant = 2'(first + 2'(i));
        grant_valid = 1'b1;
      end
    end
  end

  assign load_out = grant_valid && (!out_valid || m_sym_tready);

  always_comb begin
    held_next = held | take;
    if (load_out) begin
      held_next[grant] = take[grant];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      part_ready <= '0;
      first <= '0;
      out_valid <= 1'b0;
    end else begin
      held <= held_next;
      part_ready <= ~held_next;
      if (load_out) begin
        first <= grant + 2'd1;
      end
      if (load_out) begin
        out_valid <= 1'b1;
      end else if (m_sym_tready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Register the output word
  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load_out),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_last, out_fields} <= held_word[grant];
    m_sym_tid <= grant;
  end

  // Leave the two reserved bits unregistered, since the partitions drive them as zero.
  assign m_sym_tdata = {2'b00, out_fields};
  assign m_sym_tvalid = out_valid && rst_n;
  // The last flag is a control output: qualify the data register, which has no reset, by the valid
  assign m_sym_tlast = out_last && out_valid;
  assign sent = m_sym_tvalid && m_sym_tready;

  // Report each transfer and each chunk's last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_done <= '0;
      symbol_sent <= 1'b0;
    end else begin
      chunk_done <= (sent && m_sym_tlast) ? 4'b0001 << m_sym_tid : 4'b0000;
      symbol_sent <= sent;
    end
  end

endmodule
