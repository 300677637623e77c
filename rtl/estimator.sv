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

  localparam int QUEUE_DEPTH = 6;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [8:0] LAST_PRB = 9'(PRB_PER_CARRIER - 1);

  typedef enum logic [2:0] {
    ST_DISCARD,
    ST_LOAD,
    ST_DRAIN,
    ST_COMPUTE,
    ST_READY
  } state_t;

  typedef struct packed {
    logic       over;
    logic       second;
    logic [1:0] carrier;
    logic [8:0] prb;
    logic [6:0] group;
    logic [2:0] bank;
    logic       head;
  } position_t;

  state_t state;
  state_t state_next;
  logic   loading;
  logic   started;
  logic   started_next;
  logic   accept;
  logic   first_word;
  logic   push;
  logic   end_slot;
  logic   count_ok;
  logic   drained;
  logic   tready_next;

  position_t word;
  logic      end_of_carrier;
  logic      end_of_symbol;

  logic [3:0] slot_sym2;

  logic               queue_valid;
  logic               queue_read;
  logic [10:0]        queue_addr;
  logic [127:0]       queue_data;
  logic               queue_retire;
  logic               response_head;
  logic [95:0]        response_second;
  logic               response_taken;
  logic [COUNT_W-1:0] queue_count;
  logic [COUNT_W-1:0] count_next;
  logic               request_free;
  logic               request_take;
  logic               request_clk;

  logic        correlator_busy;
  logic [79:0] correlation_i;
  logic [79:0] correlation_q;
  logic        offset_done;

  assign loading = state == ST_LOAD;
  assign accept = s_est_tvalid && s_est_tready;
  assign first_word = accept && loading && !started;
  assign push = accept && loading && !word.over;
  assign end_slot = accept && loading && s_est_tlast;

  // word position in the slot
  assign end_of_carrier = word.head && (word.prb == LAST_PRB);
  assign end_of_symbol = end_of_carrier && (word.carrier == slot_carriers - 2'd1);
  assign count_ok = end_of_symbol && word.second && !word.over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (!loading) begin
      word <= '0;
    end else if (push) begin
      word.head <= !word.head;
      if (word.head) begin
        word.prb <= word.prb + 1'b1;
        {word.group, word.bank} <= {word.group, word.bank} + 1'b1;
      end
      if (end_of_carrier) begin
        word.prb <= '0;
        word.carrier <= word.carrier + 1'b1;
      end
      if (end_of_symbol) begin
        word.carrier <= '0;
        word.group <= '0;
        word.bank <= '0;
        word.second <= 1'b1;
        word.over <= word.second;
      end
    end
  end

  // slot snapshot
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

  // slot state
  assign drained = (queue_count == '0) && !req_valid && !correlator_busy;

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

  // Take a slot's first word only while enabled, and later words while the
  // queue has room. The ready flag is a register, so it looks one word ahead.
  assign started_next = (state_next == ST_LOAD) && (started || (accept && loading));
  assign count_next = queue_count + COUNT_W'(push) - COUNT_W'(queue_retire);

  always_comb begin
    case (state_next)
      ST_DISCARD: tready_next = 1'b1;
      ST_LOAD: tready_next = (started_next || cfg_enable) && (count_next < COUNT_W'(QUEUE_DEPTH));
      default: tready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_DISCARD;
      started <= 1'b0;
      s_est_tready <= 1'b0;
      slot_ready <= 1'b0;
      slot_dropped <= 1'b0;
      offsets_update <= 1'b0;
      err_count <= 1'b0;
    end else begin
      state <= state_next;
      started <= started_next;
      s_est_tready <= tready_next;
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

  // reads and write-backs in order
  est_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (push),
    .push_read       (word.second),
    .push_addr       ({word.bank, word.group, word.head}),
    .push_data       (s_est_tdata),
    .request_valid   (queue_valid),
    .request_read    (queue_read),
    .request_addr    (queue_addr),
    .request_data    (queue_data),
    .read_blocked    (req_valid && !req_we),
    .request_taken   (request_take),
    .retire          (queue_retire),
    .response_valid  (rsp_valid),
    .response_data   (rsp_data),
    .response_head   (response_head),
    .response_second (response_second),
    .response_taken  (response_taken),
    .count           (queue_count)
  );

  // Load the request register when it is free. A read never follows a read
  // directly, so that responses stay two cycles apart.
  assign request_free = !req_valid || req_ready;
  assign request_take = request_free && queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (request_free) begin
      req_valid <= request_take;
    end
  end

  clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_take),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_we <= !queue_read;
    req_addr <= queue_addr;
    req_wdata <= queue_data;
  end

  // correlation of the two symbols
  est_correlator u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (first_word),
    .in_valid      (response_taken),
    .in_head       (response_head),
    .in_first      (rsp_data[95:0]),
    .in_second     (response_second),
    .busy          (correlator_busy),
    .correlation_i (correlation_i),
    .correlation_q (correlation_q)
  );

  // angle, step and taps once per slot
  est_offset u_offset (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (state == ST_DRAIN && state_next == ST_COMPUTE),
    .distance      (slot_sym2 - slot_sym1),
    .correlation_i (correlation_i),
    .correlation_q (correlation_q),
    .done          (offset_done),
    .step_a        (step_a),
    .step_b        (step_b),
    .taps          (taps)
  );

endmodule
