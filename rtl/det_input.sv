// Broadcast bus capture and input FIFO
module det_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  part_id,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [95:0] in_data,
  output logic        in_ready,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [95:0] head_data,
  input  logic        pop
);

  import pusch_pkg::*;

  localparam int DEPTH = 6;
  // Once in_ready is seen high, beats can still arrive at the five edges that follow.
  localparam int READY_LIMIT = DEPTH - 5;

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_TAPS,
    CAPTURE
  } state_t;

  state_t      state;
  logic        bus_valid;
  logic [1:0]  bus_kind;
  logic [95:0] bus_data;
  logic [9:0]  remaining;
  logic        is_sample;
  logic        own_header;
  logic        push;
  logic        fifo_empty;
  logic [2:0]  fifo_count;
  logic [97:0] fifo_head;

  // Register the bus at the pins
  always_ff @(posedge clk) begin
    bus_kind <= in_kind;
    bus_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= in_valid;
    end
  end

  // Pick out the own chunk
  assign is_sample = (bus_kind == KIND_SAMPLE_A) || (bus_kind == KIND_SAMPLE_B);
  assign own_header = (bus_kind == KIND_HEADER_0) && (bus_data[HDR_PART_LSB +: 2] == part_id);

  always_comb begin
    push = 1'b0;
    if (bus_valid) begin
      case (state)
        WAIT_HEADER: push = own_header;
        WAIT_TAPS: push = (bus_kind == KIND_HEADER_1);
        default: push = is_sample;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
      remaining <= '0;
    end else if (bus_valid) begin
      case (state)
        WAIT_HEADER: begin
          if (own_header) begin
            state <= WAIT_TAPS;
            remaining <= 10'd504 + {7'd0, bus_data[HDR_LEAD], 2'd0} + {7'd0, bus_data[HDR_TRAIL], 2'd0};
          end
        end
        WAIT_TAPS: begin
          if (bus_kind == KIND_HEADER_1) begin
            state <= CAPTURE;
          end
        end
        default: begin
          if (is_sample) begin
            remaining <= remaining - 10'd1;
            if (remaining == 10'd1) begin
              state <= WAIT_HEADER;
            end
          end
        end
      endcase
    end
  end

  // Buffer the captured words
  det_fifo #(
    .WIDTH (98),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({bus_kind, bus_data}),
    .pop       (pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  assign head_valid = !fifo_empty;
  assign head_kind = fifo_head[97:96];
  assign head_data = fifo_head[95:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (fifo_count <= 3'(READY_LIMIT));
    end
  end

endmodule
