// Chunk dispatcher and slot state
module dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s_smp_tvalid,
  output logic         s_smp_tready,
  input  logic [95:0]  s_smp_tdata,
  input  logic [31:0]  s_smp_tuser,
  input  logic         s_smp_tlast,
  input  logic         slot_ready,
  input  logic         slot_dropped,
  input  logic [3:0]   slot_number,
  input  logic [1:0]   slot_carriers,
  input  logic [3:0]   slot_sym1,
  input  logic [15:0]  step_a,
  input  logic [15:0]  step_b,
  input  logic [95:0]  taps,
  output logic         slot_release,
  output logic         bus_valid,
  output logic [1:0]   bus_kind,
  output logic [127:0] bus_data,
  input  logic [3:0]   part_ready,
  input  logic [3:0]   chunk_done,
  output logic [1:0]   slot_state,
  output logic         err_order,
  output logic         err_discard,
  output logic         stale_release,
  output logic         slot_done
);

  import pusch_pkg::*;

  typedef enum logic [1:0] {
    LOAD   = 2'd0,
    READY  = 2'd1,
    DETECT = 2'd2,
    DRAIN  = 2'd3
  } slot_state_t;

  typedef enum logic [2:0] {
    SYMBOL_WAIT = 3'd0,
    PHASOR_WAIT = 3'd1,
    HEADER0     = 3'd2,
    HEADER1     = 3'd3,
    SAMPLES     = 3'd4
  } phase_t;

  localparam int LAST_CHUNK = CHUNKS_PER_SYMBOL - 1;
  localparam int LAST_LOCAL = CHUNK_RE - 1;

  // Input buffer
  logic        head_valid;
  logic [95:0] head_data;
  logic [23:0] head_user;
  logic        head_last;
  logic        pop;
  logic [3:0]  head_symbol;
  logic [1:0]  head_carrier;
  logic [11:0] head_re;
  logic        head_beat;
  logic        head_start;
  logic [3:0]  head_slot;
  logic        unused_tuser;

  // Slot state
  slot_state_t state;
  slot_state_t state_next;
  logic        discarding;
  logic        discarding_next;
  logic        discard_to_drain;
  logic        discard_to_drain_next;
  logic        compared;
  logic        compared_next;
  logic        slot_equal;
  logic        slot_stale;
  logic [3:0]  slot_distance;
  logic        release_pending;
  logic        detected;
  logic        release_slot;
  logic        discard;
  logic [9:0]  outstanding;
  logic        chunk_sent;
  logic [2:0]  done_count;

  // Chunk sequencer
  phase_t      phase;
  phase_t      phase_next;
  logic        padding;
  logic        padding_next;
  logic        beat_b;
  logic [11:0] re_count;
  logic [7:0]  local_re;
  logic [3:0]  chunk;
  logic [1:0]  own_part;
  logic [3:0]  capture_mask;
  logic [3:0]  mask_after_beat;
  logic [3:0]  mask_after_header;
  logic [3:0]  header_chunk;
  logic [3:0]  symbol;
  logic [1:0]  carrier;
  logic [1:0]  target_part;
  logic [3:0]  partition_ready;
  logic        header_ok;
  logic        capture_ok;
  logic        sample_ok;
  logic        symbol_end;
  logic        header_due;
  logic        phasor_start;
  logic        symbol_take;
  logic        phasors_fresh;
  logic        phasor_busy;
  logic [63:0] phasors;
  logic        send_header0;
  logic        send_header1;
  logic        send_sample;
  logic        send;
  logic        advance_beat;
  logic        advance_own;
  logic        order_error;
  logic        carrier_error;
  logic        early_last;

  // Values after a sample beat
  logic [11:0] re_after;
  logic [7:0]  local_after;
  logic [3:0]  chunk_after;
  logic [1:0]  own_after;

  // Bus
  logic [1:0]   kind_next;
  logic [127:0] data_next;
  logic [127:0] header0;
  logic         bus_clk;

  disp_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .s_tvalid   (s_smp_tvalid),
    .s_tready   (s_smp_tready),
    .s_tdata    (s_smp_tdata),
    .s_tuser    (s_smp_tuser[23:0]),
    .s_tlast    (s_smp_tlast),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_user  (head_user),
    .head_last  (head_last),
    .pop        (pop)
  );

  // Ignore the sideband's top byte
  assign unused_tuser = ^s_smp_tuser[31:24];

  assign head_symbol = head_user[TUSER_SYMBOL_LSB +: 4];
  assign head_carrier = head_user[TUSER_CARRIER_LSB +: 2];
  assign head_re = head_user[TUSER_RE_LSB +: 12];
  assign head_beat = head_user[TUSER_BEAT];
  assign head_start = head_user[TUSER_SLOT_START];
  assign head_slot = head_user[TUSER_SLOT_LSB +: 4];

  // Classify a slot-start beat one cycle ahead of its use
  assign slot_distance = head_slot - slot_number;

  always_ff @(posedge clk) begin
    slot_equal <= (slot_distance == 4'd0);
    slot_stale <= !slot_distance[3] && (slot_distance != 4'd0);
  end

  // Register the partitions' readiness at the top, so that the decision starts
  // from a local flop. The extra cycle uses the second of the two cycles that
  // a partition grants after it lowers in_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_ready <= '0;
    end else begin
      partition_ready <= part_ready;
    end
  end

  // Check the capturing partitions
  assign target_part = own_part + 2'd1;
  assign header_ok = partition_ready[target_part];
  assign capture_ok = &(partition_ready | ~capture_mask);
  assign sample_ok = (head_valid || padding) && capture_ok;

  // Flag the chunk positions
  assign symbol_end = beat_b && (local_re == 8'(LAST_LOCAL)) && (chunk == 4'(LAST_CHUNK));
  assign header_due = beat_b && (local_re == 8'(LAST_LOCAL - 2)) && (chunk != 4'(LAST_CHUNK));

  // Step the position by one RE
  always_comb begin
    re_after = re_count + 12'd1;
    local_after = local_re + 8'd1;
    chunk_after = chunk;
    own_after = own_part;
    if (local_re == 8'(LAST_LOCAL)) begin
      local_after = '0;
      chunk_after = chunk + 4'd1;
      own_after = own_part + 2'd1;
    end
    if (chunk == 4'(LAST_CHUNK) && local_re == 8'(LAST_LOCAL)) begin
      re_after = '0;
      chunk_after = '0;
      own_after = own_part;
    end
  end

  // Sequence the slot and its chunks
  always_comb begin
    state_next = state;
    discarding_next = discarding;
    discard_to_drain_next = discard_to_drain;
    compared_next = 1'b0;
    phase_next = phase;
    padding_next = padding;
    pop = 1'b0;
    discard = 1'b0;
    release_slot = 1'b0;
    phasor_start = 1'b0;
    symbol_take = 1'b0;
    send_header0 = 1'b0;
    send_header1 = 1'b0;
    send_sample = 1'b0;
    carrier_error = 1'b0;
    early_last = 1'b0;

    case (state)
      LOAD: begin
        if (head_valid && !head_start) begin
          pop = 1'b1;
          discard = 1'b1;
        end
        if (slot_ready && !release_pending) begin
          state_next = READY;
        end
      end

      READY: begin
        if (discarding) begin
          if (head_valid) begin
            pop = 1'b1;
            discard = 1'b1;
            if (head_last) begin
              discarding_next = 1'b0;
              if (discard_to_drain) begin
                state_next = DRAIN;
              end
            end
          end
        end else if (head_valid && !head_start) begin
          pop = 1'b1;
          discard = 1'b1;
        end else if (compared) begin
          if (slot_equal && !slot_dropped) begin
            state_next = DETECT;
          end else if (slot_equal) begin
            discarding_next = 1'b1;
            discard_to_drain_next = 1'b1;
          end else if (slot_stale) begin
            release_slot = 1'b1;
            state_next = LOAD;
          end else begin
            discarding_next = 1'b1;
            discard_to_drain_next = 1'b0;
          end
        end else begin
          compared_next = head_valid;
        end
      end

      DETECT: begin
        case (phase)
          // Reuse the phasors when the next carrier repeats the symbol
          SYMBOL_WAIT: begin
            if (head_valid) begin
              symbol_take = 1'b1;
              carrier_error = (head_carrier >= slot_carriers);
              if (phasors_fresh && head_symbol == symbol) begin
                phase_next = HEADER0;
              end else begin
                phasor_start = 1'b1;
                phase_next = PHASOR_WAIT;
              end
            end
          end
          PHASOR_WAIT: begin
            if (!phasor_busy) begin
              phase_next = HEADER0;
            end
          end
          HEADER0: begin
            if (header_ok) begin
              send_header0 = 1'b1;
              phase_next = HEADER1;
            end
          end
          HEADER1: begin
            if (header_ok) begin
              send_header1 = 1'b1;
              phase_next = SAMPLES;
            end
          end
          default: begin
            if (sample_ok) begin
              send_sample = 1'b1;
              pop = !padding;
              if (header_due) begin
                phase_next = HEADER0;
              end
              if (symbol_end) begin
                phase_next = SYMBOL_WAIT;
              end

              // End the slot at its last beat, padding a short carrier symbol with zeros
              if (!padding && head_last && !symbol_end) begin
                padding_next = 1'b1;
                early_last = 1'b1;
              end
              if ((padding || head_last) && symbol_end) begin
                padding_next = 1'b0;
                state_next = DRAIN;
              end
            end
          end
        endcase
      end

      default: begin
        if (outstanding == '0) begin
          release_slot = 1'b1;
          state_next = LOAD;
        end
      end
    endcase
  end

  assign send = send_header0 || send_header1 || send_sample;
  assign advance_beat = send_sample && beat_b;
  assign advance_own = send_header1 && (header_chunk == '0);
  assign order_error = send_sample && !padding && ((head_re != re_count) || (head_beat != beat_b));

  // Capture set of the sample beat at a position: its own chunk, the previous
  // chunk for the first two REs and the next chunk for the last two
  function automatic logic [3:0] capture_set(logic [1:0] own, logic [7:0] position, logic [3:0] chunk_index);
    logic [3:0] set;
    set = 4'b0001 << own;
    if (position < 8'd2 && chunk_index != '0) begin
      set = set | (4'b0001 << (own - 2'd1));
    end
    if (position >= 8'(LAST_LOCAL - 1) && chunk_index != 4'(LAST_CHUNK)) begin
      set = set | (4'b0001 << (own + 2'd1));
    end
    return set;
  endfunction

  // Register the slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOAD;
      discarding <= 1'b0;
      discard_to_drain <= 1'b0;
      compared <= 1'b0;
      release_pending <= 1'b0;
      detected <= 1'b0;
      outstanding <= '0;
      chunk_sent <= 1'b0;
      slot_release <= 1'b0;
      slot_done <= 1'b0;
      err_discard <= 1'b0;
      err_order <= 1'b0;
      stale_release <= 1'b0;
    end else begin
      state <= state_next;
      discarding <= discarding_next;
      discard_to_drain <= discard_to_drain_next;
      compared <= compared_next;
      if (release_slot) begin
        release_pending <= 1'b1;
      end else if (!slot_ready) begin
        release_pending <= 1'b0;
      end
      if (release_slot) begin
        detected <= 1'b0;
      end else if (state_next == DETECT) begin
        detected <= 1'b1;
      end
      // Count a chunk one cycle after its header, off the ready path. The drain
      // cannot miss it, because a slot's last beat trails its last header by a chunk.
      chunk_sent <= send_header1;
      outstanding <= outstanding + 10'(chunk_sent) - 10'(done_count);
      slot_release <= release_slot;
      slot_done <= release_slot && detected;
      err_discard <= discard;
      err_order <= order_error || carrier_error || early_last;
      // A held slot leaves READY for LOAD only when it is released as stale
      stale_release <= (state == READY) && (state_next == LOAD);
    end
  end

  assign done_count = 3'(chunk_done[0]) + 3'(chunk_done[1]) + 3'(chunk_done[2]) + 3'(chunk_done[3]);
  assign slot_state = state;

  // Register the position; the partition counter runs on across slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= SYMBOL_WAIT;
      padding <= 1'b0;
      beat_b <= 1'b0;
      re_count <= '0;
      local_re <= '0;
      chunk <= '0;
      own_part <= 2'd3;
      capture_mask <= 4'b0001;
    end else begin
      phase <= phase_next;
      padding <= padding_next;
      if (send_sample) begin
        beat_b <= !beat_b;
      end
      if (advance_beat) begin
        re_count <= re_after;
        local_re <= local_after;
        chunk <= chunk_after;
        own_part <= own_after;
        capture_mask <= mask_after_beat;
      end else if (advance_own) begin
        own_part <= target_part;
        capture_mask <= mask_after_header;
      end
    end
  end

  // Prepare the next capture sets a cycle early, off the ready path. The position
  // moves at most every second cycle, since an RE takes two beats.
  always_ff @(posedge clk) begin
    mask_after_beat <= capture_set(own_after, local_after, chunk_after);
    mask_after_header <= 4'b0001 << target_part;
  end

  // Hold the carrier symbol and the next header's chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasors_fresh <= 1'b0;
    end else if (state == READY) begin
      phasors_fresh <= 1'b0;
    end else if (phasor_start) begin
      phasors_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_take) begin
      symbol <= head_symbol;
      carrier <= head_carrier;
      header_chunk <= '0;
    end else if (advance_beat && header_due) begin
      header_chunk <= chunk + 4'd1;
    end
  end

  disp_phasor u_phasor (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (phasor_start),
    .symbol  (head_symbol),
    .sym1    (slot_sym1),
    .step_a  (step_a),
    .step_b  (step_b),
    .busy    (phasor_busy),
    .phasors (phasors)
  );

  // Form the bus words
  always_comb begin
    header0 = '0;
    header0[HDR_PART_LSB +: 2] = target_part;
    header0[HDR_SYMBOL_LSB +: 4] = symbol;
    header0[HDR_CARRIER_LSB +: 2] = carrier;
    header0[HDR_CHUNK_LSB +: 4] = header_chunk;
    header0[HDR_LEAD] = (header_chunk != '0);
    header0[HDR_TRAIL] = (header_chunk != 4'(LAST_CHUNK));
    header0[HDR_COS_A_LSB +: 64] = phasors;
  end

  // Select the word by phase alone, so that readiness reaches only the bus clock gate
  always_comb begin
    case (phase)
      HEADER0: begin
        kind_next = KIND_HEADER_0;
        data_next = header0;
      end
      HEADER1: begin
        kind_next = KIND_HEADER_1;
        data_next = {32'd0, taps};
      end
      default: begin
        kind_next = beat_b ? KIND_SAMPLE_B : KIND_SAMPLE_A;
        data_next = {32'd0, padding ? 96'd0 : head_data};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= send;
    end
  end

  clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_kind <= kind_next;
    bus_data <= data_next;
  end

endmodule
