// Offset estimator
module estimator
  import pusch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // estimate stream
  input  logic         s_est_tvalid,
  output logic         s_est_tready,
  input  logic [127:0] s_est_tdata,
  input  logic [3:0]   s_est_tuser,
  input  logic         s_est_tlast,
  // configuration registers, raw
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_carriers,
  input  logic [1:0]   cfg_qam,
  input  logic [3:0]   cfg_sym1,
  input  logic [3:0]   cfg_sym2,
  input  logic [3:0]   cfg_scale,
  // slot snapshot
  output logic [1:0]   slot_carriers,
  output logic [1:0]   slot_qam,
  output logic [3:0]   slot_sym1,
  output logic [3:0]   slot_scale,
  output logic [3:0]   slot_number,
  // offsets
  output logic         slot_ready,
  output logic         slot_dropped,
  output logic [15:0]  step_a,
  output logic [15:0]  step_b,
  output logic [95:0]  taps,
  output logic         offsets_update,
  input  logic         slot_release,
  // crossbar requester
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_we,
  output logic [10:0]  req_addr,
  output logic [127:0] req_wdata,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  // status
  output logic         err_count
);

  localparam int PREFETCH_DEPTH = 5;
  localparam int RESERVE_W = $clog2(PREFETCH_DEPTH + 1);
  localparam logic [8:0] LAST_PRB = 9'(PRB_PER_CARRIER - 1);

  typedef enum logic [2:0] {
    ST_DISCARD,
    ST_LOAD,
    ST_DRAIN,
    ST_COMPUTE,
    ST_READY
  } state_t;

  typedef struct packed {
    logic [1:0] carrier;
    logic [8:0] prb;
    logic [6:0] group;
    logic [2:0] bank;
    logic       head;
  } position_t;

  // find the last word of a DMRS symbol
  function automatic logic symbol_end(logic head, logic [8:0] prb, logic [1:0] carrier,
                                      logic [1:0] carriers);
    return head && (prb == LAST_PRB) && (carrier == carriers - 2'd1);
  endfunction

  // Step to the next word, head first, then PRB, then carrier
  function automatic position_t next_position(position_t p, logic [1:0] carriers);
    position_t n;
    n = p;
    n.head = !p.head;
    if (p.head) begin
      n.prb = p.prb + 1'b1;
      {n.group, n.bank} = {p.group, p.bank} + 1'b1;
      if (p.prb == LAST_PRB) begin
        n.prb = '0;
        n.carrier = p.carrier + 1'b1;
      end
    end
    if (symbol_end(p.head, p.prb, p.carrier, carriers)) begin
      n = '0;
    end
    return n;
  endfunction

  state_t state;
  state_t state_next;
  logic   loading;
  logic   draining;
  logic   started;
  logic   started_next;
  logic   accept;
  logic   first_word;
  logic   push;
  logic   end_slot;
  logic   count_ok;
  logic   drained;
  logic   tready_next;
  logic   tready_q;

  // stream position and read-ahead position
  position_t word;
  logic      word_second;
  logic      word_over;
  position_t ahead;
  logic      ahead_done;
  logic      word_end;
  logic      ahead_end;

  logic [3:0] slot_sym2;

  // input word
  logic         in_valid;
  logic         in_valid_next;
  logic         in_read;
  logic [10:0]  in_addr;
  logic [127:0] in_data;
  logic         in_clk;

  // requests
  logic                 in_write;
  logic                 pair_ready;
  logic                 offer_in;
  logic                 offer_read;
  logic                 send_in;
  logic                 send_read;
  logic                 read_allowed;
  logic [31:0]          average;
  logic [RESERVE_W-1:0] reserved;
  logic [RESERVE_W-1:0] outstanding;
  logic                 response;

  logic         prefetch_valid;
  logic [127:0] prefetch_head;

  logic        correlator_ready;
  logic        correlator_busy;
  logic        first_done;
  logic [1:0]  total_select;
  logic [39:0] total;
  logic        offset_done;

  assign loading = state == ST_LOAD;
  assign draining = state == ST_DRAIN;
  // Hold tready low in every cycle of reset, not only from the edge after it.
  assign s_est_tready = tready_q && rst_n;
  assign accept = s_est_tvalid && s_est_tready;
  assign first_word = accept && loading && !started;
  assign push = accept && loading && !word_over;
  assign end_slot = accept && loading && s_est_tlast;
  assign word_end = symbol_end(word.head, word.prb, word.carrier, slot_carriers);
  assign ahead_end = symbol_end(ahead.head, ahead.prb, ahead.carrier, slot_carriers);
  assign count_ok = word_end && word_second && !word_over;

  // count the word position in the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      word_second <= 1'b0;
      word_over <= 1'b0;
    end else if (!loading) begin
      word <= '0;
      word_second <= 1'b0;
      word_over <= 1'b0;
    end else if (push) begin
      word <= next_position(word, slot_carriers);
      if (word_end) begin
        word_second <= 1'b1;
        word_over <= word_second;
      end
    end
  end

  // take the slot snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_carriers <= 2'd1;
      slot_qam <= '0;
      slot_sym1 <= '0;
      slot_sym2 <= '0;
      slot_scale <= '0;
      slot_number <= '0;
    end else if (first_word) begin
      slot_carriers <= (cfg_carriers == 2'd0) ? 2'd1 : cfg_carriers;
      slot_qam <= cfg_qam;
      slot_sym1 <= cfg_sym1;
      slot_sym2 <= cfg_sym2;
      slot_scale <= cfg_scale;
      slot_number <= s_est_tuser;
    end
  end

  // step the slot state
  assign drained = !in_valid && !correlator_busy && (outstanding == '0);

  always_comb begin
    state_next = state;
    case (state)
      ST_DISCARD: begin
        if (accept && s_est_tlast) begin
          state_next = ST_LOAD;
        end
      end
      ST_LOAD: begin
        if (end_slot) begin
          state_next = ST_DRAIN;
        end
      end
      ST_DRAIN: begin
        if (drained) begin
          state_next = slot_dropped ? ST_READY : ST_COMPUTE;
        end
      end
      ST_COMPUTE: begin
        if (offset_done) begin
          state_next = ST_READY;
        end
      end
      ST_READY: begin
        if (slot_release) begin
          state_next = ST_LOAD;
        end
      end
      default: begin
        state_next = ST_DISCARD;
      end
    endcase
  end

  // Take a slot's first word only while enabled, and a word only when the
  // input register will be free. The ready flag is a register, so it looks
  // one cycle ahead.
  assign started_next = (state_next == ST_LOAD) && (started || (accept && loading));
  assign in_valid_next = (in_valid && !send_in) || push;

  always_comb begin
    case (state_next)
      ST_DISCARD: tready_next = 1'b1;
      ST_LOAD: tready_next = (started_next || cfg_enable) && !in_valid_next;
      default: tready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_DISCARD;
      started <= 1'b0;
      tready_q <= 1'b0;
      slot_ready <= 1'b0;
      slot_dropped <= 1'b0;
      offsets_update <= 1'b0;
      err_count <= 1'b0;
    end else begin
      state <= state_next;
      started <= started_next;
      tready_q <= tready_next;
      slot_ready <= state_next == ST_READY;
      offsets_update <= offset_done;
      err_count <= end_slot && !count_ok;
      if (end_slot) begin
        slot_dropped <= !count_ok;
      end else if (state == ST_READY && slot_release) begin
        slot_dropped <= 1'b0;
      end
    end
  end

  // hold the input word with its bank address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  clock_gate u_in_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_read <= word_second;
    in_addr <= {word.bank, word.group, word.head};
    in_data <= s_est_tdata;
  end

  // The second symbol's reads run ahead of the stream in the same order, so
  // that h1 is waiting when its word arrives. A first-symbol write or a
  // write-back goes first, a read fills the other cycles. The port pushes
  // into the crossbar's request FIFO, so an offer may change before it is
  // taken.
  assign in_write = in_valid && !in_read;
  assign pair_ready = in_valid && in_read && prefetch_valid && correlator_ready;
  assign read_allowed = (loading ? word_second
                                 : (draining && in_valid && in_read && reserved == '0))
                        && !ahead_done && (reserved < RESERVE_W'(PREFETCH_DEPTH));
  assign offer_in = in_write || pair_ready;
  assign offer_read = !offer_in && read_allowed;
  assign send_in = offer_in && req_ready;
  assign send_read = offer_read && req_ready;

  assign req_valid = offer_in || offer_read;
  assign req_we = offer_in;
  assign req_addr = offer_in ? in_addr : {ahead.bank, ahead.group, ahead.head};
  assign req_wdata = in_read ? {average, prefetch_head[95:0]} : in_data;

  // advance the read-ahead position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
      ahead_done <= 1'b0;
    end else if (!(loading || draining)) begin
      ahead <= '0;
      ahead_done <= 1'b0;
    end else if (send_read) begin
      ahead <= next_position(ahead, slot_carriers);
      if (ahead_end) begin
        ahead_done <= 1'b1;
      end
    end
  end

  // Count reads in flight and reads not yet taken by the correlator. A
  // response without a read in flight is dropped, so that nothing left over
  // from before a reset can pair with a later word.
  assign response = rsp_valid && (outstanding != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      outstanding <= '0;
    end else if (draining && drained) begin
      reserved <= '0;
      outstanding <= '0;
    end else begin
      reserved <= reserved + RESERVE_W'(send_read) - RESERVE_W'(first_done);
      outstanding <= outstanding + RESERVE_W'(send_read) - RESERVE_W'(response);
    end
  end

  // keep h1 and average the inverse variances
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      average[8*k +: 8] = 8'(({1'b0, prefetch_head[96 + 8*k +: 8]}
                              + {1'b0, in_data[96 + 8*k +: 8]}) >> 1);
    end
  end

  // hold the first-symbol words read back
  est_prefetch #(
    .DEPTH (PREFETCH_DEPTH)
  ) u_prefetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (response),
    .push_data  (rsp_data),
    .pop        (first_done),
    .flush      (draining && drained),
    .head_valid (prefetch_valid),
    .head       (prefetch_head)
  );

  // correlate the two symbols
  est_correlator u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (first_word),
    .in_valid     (in_valid && in_read && prefetch_valid && req_ready),
    .in_ready     (correlator_ready),
    .in_head      (in_addr[0]),
    .in_first     (prefetch_head[95:0]),
    .in_second    (in_data[95:0]),
    .first_done   (first_done),
    .busy         (correlator_busy),
    .total_select (total_select),
    .total        (total)
  );

  // compute angle, step and taps once per slot
  est_offset u_offset (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (draining && state_next == ST_COMPUTE),
    .distance     (slot_sym2 - slot_sym1),
    .total_select (total_select),
    .total        (total),
    .done         (offset_done),
    .step_a       (step_a),
    .step_b       (step_b),
    .taps         (taps)
  );

endmodule
