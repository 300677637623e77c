// Detector partition
module detector #(
  parameter int LANES = pusch_pkg::DET_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         est_req_valid,
  output logic [10:0]  est_req_addr,
  input  logic         est_rsp_valid,
  input  logic [127:0] est_rsp_data,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_last,
  input  logic         out_ready,
  input  logic [1:0]   cfg_id,
  input  logic [1:0]   cfg_qam,
  input  logic [3:0]   cfg_scale
);

  localparam int HALF_FRAME = 8 / LANES;
  // The lanes hold an item's sums 12 + HALF_FRAME cycles after its decision.
  localparam int TAIL_PHASE = 12 % HALF_FRAME;
  localparam int OUT_DEPTH = 4;

  logic               rst_q_n;
  logic               unused_inputs;
  logic [1:0]         part_id;
  logic [1:0]         qam;
  logic [3:0]         scale;

  // input FIFO and writer
  logic               head_valid;
  logic [1:0]         head_kind;
  logic [95:0]        head_data;
  logic               pop;
  logic [2:0]         headers;
  logic [2:0]         written_chunks;
  logic [7:0]         written_slots;
  logic [3:0]         desc_symbol [2];
  logic [1:0]         desc_carrier [2];
  logic [11:0]        desc_re_base [2];
  logic [9:0]         desc_prb_base [2];
  logic               desc_lead [2];
  logic               desc_trail [2];
  logic [95:0]        desc_taps [2];
  logic               wr_valid;
  logic               wr_head;
  logic [7:0]         wr_slot;
  logic [127:0]       wr_data;

  // estimates
  logic [3:0]         release_seq;
  logic [127:0]       ring_word [8];
  logic [15:0]        ring_r [4];
  logic [4:0]         ring_n [4];
  logic [11:0]        ring_rel [4];
  logic [3:0]         done_seq;

  // scheduler
  logic [2:0]         phase;
  logic [2:0]         pass2_chunks;
  logic [7:0]         pass2_free;
  logic               read_start [2];
  logic [7:0]         read_slot [2];
  logic [1:0]         lane_ring;
  logic signed [17:0] lane_ici [2];
  logic signed [18:0] lane_ici_diff [2];
  logic signed [18:0] lane_ici_sum [2];
  logic               tail_valid;
  logic               tail_pass2;
  logic [7:0]         tail_slot;
  logic               tail_entry;
  logic               tail_end;
  logic [15:0]        tail_r;
  logic [5:0]         tail_shift;
  logic [11:0]        tail_rel;
  logic               take;

  // sample memories
  logic [127:0]       sample_word [2];
  logic [127:0]       sample_hold [2];
  logic               sample_fired [2];
  logic               sample_ce [2];
  logic               sample_we [2];
  logic [7:0]         sample_addr [2];
  logic [2:0]         branch;
  logic [2:0]         branch_early;

  // lanes and tail
  logic signed [31:0] lane_num_i [LANES];
  logic signed [31:0] lane_num_q [LANES];
  logic               out_push;
  logic [62:0]        out_entry;
  logic [2:0]         out_chunks;
  logic [2:0]         out_count;
  logic               dec_write;
  logic [7:0]         dec_slot;
  logic [7:0]         dec_word;
  logic [2:0]         dec_chunks;
  logic [7:0]         dec_slots;

  // decisions and ICI sums
  logic               dec_read_pending;
  logic [7:0]         dec_read_slot;
  logic               dec_read_fire;
  logic [31:0]        dec_rdata;
  logic               pop_one;
  logic               pop_chunk;
  logic [3:0]         window_count;
  logic [7:0]         window [5];
  logic               sum_valid;
  logic [7:0]         sum_slot;
  logic               sum_entry;
  logic signed [17:0] sum [4];

  // Only one or two lanes are built
  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("detector: LANES must be 1 or 2");
  end

  // Register the reset and the configuration at the pins
  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_q_n)
  );

  always_ff @(posedge clk) begin
    part_id <= cfg_id;
    qam <= cfg_qam;
    scale <= cfg_scale;
  end

  // Chains are stitched in the netlist
  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, in_data[127:96], dec_rdata[31:8]};

  // Capture the own chunks from the bus
  det_input u_input (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .part_id    (part_id),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_data    (in_data[95:0]),
    .in_ready   (in_ready),
    .head_valid (head_valid),
    .head_kind  (head_kind),
    .head_data  (head_data),
    .pop        (pop)
  );

  det_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_data      (head_data),
    .pop            (pop),
    .out_chunks     (out_chunks),
    .pass2_chunks   (pass2_chunks),
    .pass2_free     (pass2_free),
    .headers        (headers),
    .written_chunks (written_chunks),
    .written_slots  (written_slots),
    .desc_symbol    (desc_symbol),
    .desc_carrier   (desc_carrier),
    .desc_re_base   (desc_re_base),
    .desc_prb_base  (desc_prb_base),
    .desc_lead      (desc_lead),
    .desc_trail     (desc_trail),
    .desc_taps      (desc_taps),
    .wr_valid       (wr_valid),
    .wr_head        (wr_head),
    .wr_slot        (wr_slot),
    .wr_data        (wr_data)
  );

  // Prefetch the estimates
  det_estimates u_estimates (
    .clk           (clk),
    .rst_n         (rst_q_n),
    .scan_en       (scan_en),
    .est_req_valid (est_req_valid),
    .est_req_addr  (est_req_addr),
    .est_rsp_valid (est_rsp_valid),
    .est_rsp_data  (est_rsp_data),
    .headers       (headers),
    .desc_prb_base (desc_prb_base),
    .desc_lead     (desc_lead),
    .desc_trail    (desc_trail),
    .release_seq   (release_seq),
    .ring_word     (ring_word),
    .ring_r        (ring_r),
    .ring_n        (ring_n),
    .ring_rel      (ring_rel),
    .done_seq      (done_seq)
  );

  // Schedule the passes
  det_sched #(
    .LANES     (LANES),
    .OUT_DEPTH (OUT_DEPTH)
  ) u_sched (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .scale          (scale),
    .desc_lead      (desc_lead),
    .desc_trail     (desc_trail),
    .headers        (headers),
    .written_chunks (written_chunks),
    .written_slots  (written_slots),
    .done_seq       (done_seq),
    .ring_r         (ring_r),
    .ring_n         (ring_n),
    .ring_rel       (ring_rel),
    .sum_valid      (sum_valid),
    .sum_slot       (sum_slot),
    .sum_entry      (sum_entry),
    .sum            (sum),
    .take           (take),
    .out_count      (out_count),
    .out_push       (out_push),
    .phase          (phase),
    .pass2_chunks   (pass2_chunks),
    .pass2_free     (pass2_free),
    .release_seq    (release_seq),
    .read_start     (read_start),
    .read_slot      (read_slot),
    .lane_ring      (lane_ring),
    .lane_ici       (lane_ici),
    .lane_ici_diff  (lane_ici_diff),
    .lane_ici_sum   (lane_ici_sum),
    .tail_valid     (tail_valid),
    .tail_pass2     (tail_pass2),
    .tail_slot      (tail_slot),
    .tail_entry     (tail_entry),
    .tail_end       (tail_end),
    .tail_r         (tail_r),
    .tail_shift     (tail_shift),
    .tail_rel       (tail_rel)
  );

  // Sample memories: a write goes first and a pass read waits one cycle.
  for (genvar m = 0; m < 2; m++) begin : g_sample
    logic         write;
    logic         pending;
    logic [7:0]   read_addr;
    logic         fire;
    logic         hold_clk;
    logic [127:0] hold;

    assign write = wr_valid && (wr_head == 1'(m));
    assign fire = pending && !write;

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        pending <= 1'b0;
        sample_fired[m] <= 1'b0;
      end else begin
        pending <= read_start[m] || (pending && write);
        sample_fired[m] <= fire;
      end
    end

    always_ff @(posedge clk) begin
      if (read_start[m]) begin
        read_addr <= read_slot[m];
      end
    end

    assign sample_ce[m] = write || pending;
    assign sample_we[m] = write;
    assign sample_addr[m] = write ? wr_slot : read_addr;

    // Hold the word for the branches that follow the first
    clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (sample_fired[m]),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= sample_word[m];
    end

    assign sample_hold[m] = hold;
  end

  sram_256x128 u_smp_a (
    .clk   (clk),
    .ce    (sample_ce[0]),
    .we    (sample_we[0]),
    .addr  (sample_addr[0]),
    .wdata (wr_data),
    .rdata (sample_word[0])
  );

  sram_256x128 u_smp_b (
    .clk   (clk),
    .ce    (sample_ce[1]),
    .we    (sample_we[1]),
    .addr  (sample_addr[1]),
    .wdata (wr_data),
    .rdata (sample_word[1])
  );

  // Feed one branch a cycle to each lane; the estimate is picked a cycle ahead
  assign branch = 3'(phase + 3'(HALF_FRAME - 3)) & 3'(HALF_FRAME - 1);
  assign branch_early = 3'(phase + 3'(HALF_FRAME - 2)) & 3'(HALF_FRAME - 1);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         head;
    logic         head_early;
    logic         head_late;
    logic [1:0]   index;
    logic [1:0]   index_early;
    logic [31:0]  sample;
    logic [127:0] word;
    logic [23:0]  estimate;
    logic [7:0]   weight;

    // A read that waited for a write still has its word on the macro when the first branch
    // enters, so that branch takes it straight from the read port.
    assign head = (LANES == 2) ? 1'(l) : branch[2];
    assign index = branch[1:0];
    assign sample = ((index == 2'd0) && sample_fired[head]) ? sample_word[head][31:0]
                                                             : sample_hold[head][32*index +: 32];

    assign head_early = (LANES == 2) ? 1'(l) : branch_early[2];
    assign index_early = branch_early[1:0];
    assign word = ring_word[{lane_ring, head_early}];

    always_ff @(posedge clk) begin
      estimate <= word[24*index_early +: 24];
      weight <= word[96 + 8*index_early +: 8];
    end

    // The ICI sums enter a cycle after the branch operands.
    always_ff @(posedge clk) begin
      head_late <= head;
    end

    det_lane u_lane (
      .clk      (clk),
      .scale    (scale),
      .first    (branch == 3'd0),
      .sample   (sample),
      .estimate (estimate),
      .weight   (weight),
      .ici      (lane_ici[head_late]),
      .ici_diff (lane_ici_diff[head_late]),
      .ici_sum  (lane_ici_sum[head_late]),
      .num_i    (lane_num_i[l]),
      .num_q    (lane_num_q[l])
    );
  end

  // Normalize, slice and assemble the words
  det_tail #(
    .LANES (LANES)
  ) u_tail (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .load         (phase == 3'(TAIL_PHASE)),
    .lane_num_i   (lane_num_i),
    .lane_num_q   (lane_num_q),
    .tag_valid    (tail_valid),
    .tag_pass2    (tail_pass2),
    .tag_slot     (tail_slot),
    .tag_entry    (tail_entry),
    .tag_end      (tail_end),
    .tag_r        (tail_r),
    .tag_shift    (tail_shift),
    .tag_rel      (tail_rel),
    .qam          (qam),
    .desc_symbol  (desc_symbol),
    .desc_carrier (desc_carrier),
    .desc_re_base (desc_re_base),
    .out_push     (out_push),
    .out_entry    (out_entry),
    .out_chunks   (out_chunks),
    .dec_write    (dec_write),
    .dec_slot     (dec_slot),
    .dec_word     (dec_word),
    .dec_chunks   (dec_chunks),
    .dec_slots    (dec_slots)
  );

  // Decision memory: the pass-1 write goes first
  assign dec_read_fire = dec_read_pending && !dec_write;

  sram_256x32 u_dec (
    .clk   (clk),
    .ce    (dec_write || dec_read_pending),
    .we    (dec_write),
    .addr  (dec_write ? dec_slot : dec_read_slot),
    .wdata ({24'd0, dec_word}),
    .rdata (dec_rdata)
  );

  det_window u_window (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .headers      (headers),
    .desc_lead    (desc_lead),
    .desc_trail   (desc_trail),
    .dec_chunks   (dec_chunks),
    .dec_slots    (dec_slots),
    .read_pending (dec_read_pending),
    .read_slot    (dec_read_slot),
    .read_fire    (dec_read_fire),
    .read_data    (dec_rdata[7:0]),
    .pop_one      (pop_one),
    .pop_chunk    (pop_chunk),
    .count        (window_count),
    .window       (window)
  );

  det_ici u_ici (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .qam          (qam),
    .desc_taps    (desc_taps),
    .desc_lead    (desc_lead),
    .desc_trail   (desc_trail),
    .window_count (window_count),
    .window       (window),
    .pop_one      (pop_one),
    .pop_chunk    (pop_chunk),
    .sum_valid    (sum_valid),
    .sum_slot     (sum_slot),
    .sum_entry    (sum_entry),
    .sum          (sum),
    .take         (take)
  );

  // Send the soft symbols
  det_output #(
    .DEPTH (OUT_DEPTH)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .push       (out_push),
    .push_entry (out_entry),
    .count      (out_count),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_ready  (out_ready)
  );

endmodule
