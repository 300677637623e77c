// Lane scheduler for both passes
module det_sched #(
  parameter int LANES = 2,
  parameter int OUT_DEPTH = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         scale,
  input  logic               desc_lead [2],
  input  logic               desc_trail [2],
  input  logic [2:0]         headers,
  input  logic [2:0]         written_chunks,
  input  logic [7:0]         written_slots,
  input  logic [3:0]         done_seq,
  input  logic [15:0]        ring_r [4],
  input  logic [4:0]         ring_n [4],
  input  logic [11:0]        ring_rel [4],
  input  logic               sum_valid,
  input  logic [7:0]         sum_slot,
  input  logic               sum_entry,
  input  logic signed [17:0] sum [4],
  output logic               take,
  input  logic [2:0]         out_count,
  input  logic               out_push,
  output logic [2:0]         phase,
  output logic [2:0]         pass2_chunks,
  output logic [7:0]         pass2_free,
  output logic [3:0]         release_seq,
  output logic               read_start [2],
  output logic [7:0]         read_slot [2],
  output logic [1:0]         lane_ring,
  output logic signed [17:0] lane_ici [2],
  output logic signed [18:0] lane_ici_diff [2],
  output logic signed [18:0] lane_ici_sum [2],
  output logic               tail_valid,
  output logic               tail_pass2,
  output logic [7:0]         tail_slot,
  output logic               tail_entry,
  output logic               tail_end,
  output logic [15:0]        tail_r,
  output logic [5:0]         tail_shift,
  output logic [11:0]        tail_rel
);

  localparam int HALF_FRAME = 8 / LANES;
  localparam int TAIL_INDEX = (LANES == 2) ? 3 : 2;

  typedef struct packed {
    logic        pass2;
    logic [7:0]  slot;
    logic        entry;
    logic        last;
    logic [1:0]  ring;
    logic [15:0] r;
    logic [5:0]  shift;
    logic [11:0] rel;
  } item_t;

  logic               decide;
  logic               load_lane;
  logic               load_ring;

  // pass 1 position
  logic [2:0]         pass1_chunk;
  logic [7:0]         pass1_slot;
  logic               pass1_fresh;
  logic [3:0]         pass1_pos;
  logic [3:0]         pass1_seq;
  logic               entry1;
  logic               lead1;
  logic [7:0]         slot1;
  logic [3:0]         pos1;
  logic               end1;
  logic               ready1;

  // pass 2 position
  logic [3:0]         pass2_seq;
  logic               pass2_start;
  logic [3:0]         pass2_pos;
  logic [3:0]         seq2;
  logic [3:0]         pos2;
  logic               end2;
  logic               ready2;
  logic [2:0]         inflight;

  logic               last_pass1;
  logic               issue1;
  logic               issue2;
  logic [1:0]         ring;
  logic               issued_valid;
  item_t              issued;
  logic               chain_valid [TAIL_INDEX+1];
  item_t              chain [TAIL_INDEX+1];
  logic               load_sums;
  logic [3:0]         need2;
  logic [3:0]         free_seq;
  logic [3:0]         free_pending;

  // Pick an item at the start of every half-frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= (phase == 3'(HALF_FRAME - 1)) ? 3'd0 : phase + 3'd1;
    end
  end

  assign decide = (phase == 3'd0);
  assign load_lane = (phase == 3'd2);
  assign load_ring = (phase == 3'd1);

  // Take pass 1 once its slot is written and its PRB normalized
  assign entry1 = pass1_chunk[0];
  assign lead1 = desc_lead[entry1];
  assign slot1 = pass1_fresh ? (lead1 ? 8'd0 : 8'd2) : pass1_slot;
  assign pos1 = pass1_fresh ? (lead1 ? 4'd10 : 4'd0) : pass1_pos;
  assign end1 = (slot1 == (desc_trail[entry1] ? 8'd255 : 8'd253));
  assign ready1 = (headers != pass1_chunk)
                  && ((written_chunks != pass1_chunk) || (slot1 < written_slots))
                  && (done_seq != pass1_seq);

  // Take pass 2 once its ICI sums are ready and the output has room
  assign seq2 = pass2_start ? pass2_seq + {3'd0, desc_lead[sum_entry]} : pass2_seq;
  assign pos2 = pass2_start ? 4'd0 : pass2_pos;
  assign end2 = (sum_slot == 8'd253);
  assign ready2 = sum_valid && ((inflight + out_count) < 3'(OUT_DEPTH));

  // Alternate the passes when both are ready
  assign issue2 = decide && ready2 && (!ready1 || last_pass1);
  assign issue1 = decide && ready1 && !issue2;

  assign ring = issue2 ? seq2[1:0] : pass1_seq[1:0];

  assign issued_valid = issue1 || issue2;

  always_comb begin
    issued.pass2 = issue2;
    issued.slot = issue2 ? sum_slot : slot1;
    issued.entry = issue2 ? sum_entry : entry1;
    issued.last = issue2 ? end2 : end1;
    issued.ring = ring;
    issued.r = ring_r[ring];
    issued.shift = 6'(ring_n[ring]) + 6'd6 - 6'(scale);
    issued.rel = ring_rel[ring];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_chunk <= '0;
      pass1_slot <= '0;
      pass1_fresh <= 1'b1;
      pass1_pos <= '0;
      pass1_seq <= '0;
      pass2_seq <= '0;
      pass2_start <= 1'b1;
      pass2_pos <= '0;
      last_pass1 <= 1'b0;
    end else begin
      if (issue1) begin
        pass1_fresh <= end1;
        pass1_slot <= slot1 + 8'd1;
        pass1_pos <= (pos1 == 4'd11) ? 4'd0 : pos1 + 4'd1;
        if (end1) begin
          pass1_chunk <= pass1_chunk + 3'd1;
        end
        if (end1 || (pos1 == 4'd11)) begin
          pass1_seq <= pass1_seq + 4'd1;
        end
      end
      if (issue2) begin
        pass2_start <= end2;
        pass2_pos <= (pos2 == 4'd11) ? 4'd0 : pos2 + 4'd1;
        if (end2) begin
          pass2_seq <= seq2 + 4'd1 + {3'd0, desc_trail[sum_entry]};
        end else if (pos2 == 4'd11) begin
          pass2_seq <= seq2 + 4'd1;
        end else begin
          pass2_seq <= seq2;
        end
      end
      if (issue1 || issue2) begin
        last_pass1 <= issue1;
      end
    end
  end

  // Count the pass-2 words on their way to the output FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 3'(issue2) - 3'(out_push);
    end
  end

  // Free the ring up to the older of the two passes, one half-frame late
  assign need2 = (pass2_start && (headers != pass2_chunks))
                 ? pass2_seq + {3'd0, desc_lead[pass2_chunks[0]]} : pass2_seq;
  assign free_seq = ((pass1_seq - release_seq) < (need2 - release_seq)) ? pass1_seq : need2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= '0;
      release_seq <= '0;
    end else if (decide) begin
      free_pending <= free_seq;
      release_seq <= free_pending;
    end
  end

  // Pass the items along to the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k <= TAIL_INDEX; k++) begin
        chain_valid[k] <= 1'b0;
      end
    end else if (decide) begin
      chain_valid[0] <= issued_valid;
      for (int k = 1; k <= TAIL_INDEX; k++) begin
        chain_valid[k] <= chain_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      chain[0] <= issued;
      for (int k = 1; k <= TAIL_INDEX; k++) begin
        chain[k] <= chain[k-1];
      end
    end
  end

  // Start the sample reads of the item
  assign read_start[0] = issued_valid && decide;
  assign read_slot[0] = issued.slot;

  if (LANES == 2) begin : g_read_two
    assign read_start[1] = issued_valid && decide;
    assign read_slot[1] = issued.slot;
  end else begin : g_read_one
    assign read_start[1] = chain_valid[0] && (phase == 3'd4);
    assign read_slot[1] = chain[0].slot;
  end

  // Hand the item to the lanes, the ICI sums two cycles after the estimates
  always_ff @(posedge clk) begin
    if (load_ring) begin
      lane_ring <= chain[0].ring;
    end
  end

  assign load_sums = (phase == 3'd3);
  assign take = load_sums && chain_valid[0] && chain[0].pass2;

  always_ff @(posedge clk) begin
    if (load_sums) begin
      for (int h = 0; h < 2; h++) begin
        lane_ici[h] <= take ? sum[2*h] : 18'sd0;
        lane_ici_diff[h] <= take ? 19'(sum[2*h+1]) - 19'(sum[2*h]) : 19'sd0;
        lane_ici_sum[h] <= take ? 19'(sum[2*h]) + 19'(sum[2*h+1]) : 19'sd0;
      end
    end
  end

  // Let the writer refill a slot once pass 2 has read it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass2_chunks <= '0;
      pass2_free <= '0;
    end else if (load_lane && chain_valid[0] && chain[0].pass2) begin
      if (chain[0].last) begin
        pass2_chunks <= pass2_chunks + 3'd1;
        pass2_free <= '0;
      end else begin
        pass2_free <= chain[0].slot + 8'd1;
      end
    end
  end

  assign tail_valid = chain_valid[TAIL_INDEX];
  assign tail_pass2 = chain[TAIL_INDEX].pass2;
  assign tail_slot = chain[TAIL_INDEX].slot;
  assign tail_entry = chain[TAIL_INDEX].entry;
  assign tail_end = chain[TAIL_INDEX].last;
  assign tail_r = chain[TAIL_INDEX].r;
  assign tail_shift = chain[TAIL_INDEX].shift;
  assign tail_rel = chain[TAIL_INDEX].rel;

endmodule
