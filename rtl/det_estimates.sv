// Estimate prefetch, PRB ring and per-PRB normalizer
module det_estimates (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         est_req_valid,
  output logic [10:0]  est_req_addr,
  input  logic         est_rsp_valid,
  input  logic [127:0] est_rsp_data,
  input  logic [2:0]   headers,
  input  logic [9:0]   desc_prb_base [2],
  input  logic         desc_lead [2],
  input  logic         desc_trail [2],
  input  logic [3:0]   release_seq,
  output logic [127:0] ring_word [8],
  output logic [15:0]  ring_r [4],
  output logic [4:0]   ring_n [4],
  output logic [11:0]  ring_rel [4],
  output logic [3:0]   done_seq
);

  localparam int CREDITS = 4;
  localparam int RING_PRBS = 4;
  localparam int RECIP_STAGES = 6;

  // request state
  logic [2:0]   request_chunk;
  logic         request_fresh;
  logic         request_head;
  logic [4:0]   request_prb;
  logic [9:0]   request_global;
  logic [3:0]   request_seq;
  logic [2:0]   outstanding;
  logic         entry;
  logic         lead;
  logic [4:0]   prb;
  logic [9:0]   global_prb;
  logic         ring_room;
  logic         request;

  // response and ring
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic [4:0]   arrived;

  // energy engine
  logic [4:0]   word;
  logic [1:0]   branch;
  logic         take;
  logic [127:0] source;
  logic         e0_valid;
  logic         e0_first;
  logic         e0_last;
  logic signed [11:0] e0_h_i;
  logic signed [11:0] e0_h_q;
  logic [7:0]   e0_w;
  logic         e1_valid;
  logic         e1_first;
  logic         e1_last;
  logic [22:0]  e1_sq_i;
  logic [22:0]  e1_sq_q;
  logic [7:0]   e1_w;
  logic         e2_valid;
  logic         e2_first;
  logic         e2_last;
  logic [15:0]  e2_energy;
  logic [7:0]   e2_w;
  logic         e3_valid;
  logic         e3_first;
  logic         e3_last;
  logic [23:0]  e3_weighted;
  logic         e4_last;
  logic [25:0]  den;
  logic [RECIP_STAGES-1:0] recip_valid;
  logic [15:0]  recip_r;
  logic [4:0]   recip_n;
  logic [11:0]  recip_rel;

  // Walk the chunk's PRBs, head A then head B
  assign entry = request_chunk[0];
  assign lead = desc_lead[entry];
  assign prb = request_fresh ? (lead ? 5'd0 : 5'd1) : request_prb;
  assign global_prb = request_fresh ? desc_prb_base[entry] - {9'd0, lead} : request_global;
  assign ring_room = ((request_seq - release_seq) < 4'(RING_PRBS));
  assign request = (headers != request_chunk) && (outstanding < 3'(CREDITS))
                   && (request_head || ring_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_chunk <= '0;
      request_fresh <= 1'b1;
      request_head <= 1'b0;
      request_prb <= '0;
      request_global <= '0;
      request_seq <= '0;
      est_req_valid <= 1'b0;
    end else begin
      est_req_valid <= request;
      if (request) begin
        request_fresh <= 1'b0;
        request_head <= !request_head;
        request_prb <= prb;
        request_global <= global_prb;
        if (request_head) begin
          request_prb <= prb + 5'd1;
          request_global <= global_prb + 10'd1;
          request_seq <= request_seq + 4'd1;
          if (prb == (desc_trail[entry] ? 5'd22 : 5'd21)) begin
            request_chunk <= request_chunk + 3'd1;
            request_fresh <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      est_req_addr <= {global_prb[2:0], global_prb[9:3], request_head};
    end
  end

  // Count the outstanding requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(request) - 3'(rsp_valid);
    end
  end

  // Register the responses at the pins
  always_ff @(posedge clk) begin
    rsp_data <= est_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      arrived <= '0;
    end else begin
      rsp_valid <= est_rsp_valid;
      if (rsp_valid) begin
        arrived <= arrived + 5'd1;
      end
    end
  end

  // Store each response in its ring word
  for (genvar k = 0; k < 2 * RING_PRBS; k++) begin : g_ring
    logic         word_clk;
    logic [127:0] stored;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (rsp_valid && (arrived[2:0] == 3'(k))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= rsp_data;
    end

    assign ring_word[k] = stored;
  end

  // Step through the branches of each arrived word
  assign take = (arrived != word);
  assign source = ring_word[word[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      branch <= '0;
    end else if (take) begin
      branch <= branch + 2'd1;
      if (branch == 2'd3) begin
        word <= word + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    e0_h_i <= source[24*branch +: 12];
    e0_h_q <= source[24*branch + 12 +: 12];
    e0_w <= source[96 + 8*branch +: 8];
    e0_first <= !word[0] && (branch == 2'd0);
    e0_last <= word[0] && (branch == 2'd3);
  end

  // Square, round and weight
  always_ff @(posedge clk) begin
    // (-2048)^2 = 2^22 needs all 23 bits
    e1_sq_i <= 23'(e0_h_i * e0_h_i);
    e1_sq_q <= 23'(e0_h_q * e0_h_q);
    e1_w <= e0_w;
    e1_first <= e0_first;
    e1_last <= e0_last;
  end

  always_ff @(posedge clk) begin
    e2_energy <= 16'(({1'b0, e1_sq_i} + {1'b0, e1_sq_q} + 24'd128) >> 8);
    e2_w <= e1_w;
    e2_first <= e1_first;
    e2_last <= e1_last;
  end

  always_ff @(posedge clk) begin
    e3_weighted <= e2_w * e2_energy;
    e3_first <= e2_first;
    e3_last <= e2_last;
  end

  // Sum the eight branches
  always_ff @(posedge clk) begin
    if (e3_valid) begin
      den <= e3_first ? {2'd0, e3_weighted} : den + {2'd0, e3_weighted};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_last <= 1'b0;
    end else begin
      e0_valid <= take;
      e1_valid <= e0_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_last <= e3_valid && e3_last;
    end
  end

  // Normalize each PRB once
  det_recip u_recip (
    .clk (clk),
    .den (den),
    .r   (recip_r),
    .n   (recip_n),
    .rel (recip_rel)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_valid <= '0;
      done_seq <= '0;
    end else begin
      recip_valid <= {recip_valid[RECIP_STAGES-2:0], e4_last};
      if (recip_valid[RECIP_STAGES-1]) begin
        done_seq <= done_seq + 4'd1;
      end
    end
  end

  for (genvar k = 0; k < RING_PRBS; k++) begin : g_side
    logic        side_clk;
    logic [15:0] r_q;
    logic [4:0]  n_q;
    logic [11:0] rel_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (recip_valid[RECIP_STAGES-1] && (done_seq[1:0] == 2'(k))),
      .scan_en (scan_en),
      .gclk    (side_clk)
    );

    always_ff @(posedge side_clk) begin
      r_q <= recip_r;
      n_q <= recip_n;
      rel_q <= recip_rel;
    end

    assign ring_r[k] = r_q;
    assign ring_n[k] = n_q;
    assign ring_rel[k] = rel_q;
  end

endmodule
