// Offset-binary ICI sums of both heads
module det_ici (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         qam,
  input  logic [95:0]        desc_taps [2],
  input  logic               desc_lead [2],
  input  logic               desc_trail [2],
  input  logic [3:0]         window_count,
  input  logic [7:0]         window [5],
  output logic               pop_one,
  output logic               pop_chunk,
  output logic               sum_valid,
  output logic [7:0]         sum_slot,
  output logic               sum_entry,
  output logic signed [17:0] sum [4],
  input  logic               take
);

  typedef enum logic [1:0] {
    IDLE,
    BUILD,
    RUN,
    DONE
  } state_t;

  state_t             state;
  logic [7:0]         slot;
  logic               entry;
  logic [7:0]         item_slot;
  logic               item_entry;
  logic [3:0]         mask;
  logic [7:0]         neighbour [4];
  logic               capture;

  // table state
  logic               table_valid;
  logic [3:0]         table_mask;
  logic               table_entry;
  logic               rebuild;
  logic [2:0]         step;
  logic [2:0]         address;
  logic [1:0]         flip;
  logic signed [14:0] pattern [2][8];

  // plane state
  logic [1:0]         plane;
  logic [2:0]         remaining;
  logic               term_valid;
  logic signed [14:0] term [4];
  logic signed [17:0] acc [4];

  // Capture the four neighbours of the next slot
  assign capture = (state == IDLE) && (window_count >= 4'd5);
  assign pop_one = capture && (slot != 8'd253);
  assign pop_chunk = capture && (slot == 8'd253);

  always_ff @(posedge clk) begin
    if (capture) begin
      item_slot <= slot;
      item_entry <= entry;
      neighbour[0] <= window[0];
      neighbour[1] <= window[1];
      neighbour[2] <= window[3];
      neighbour[3] <= window[4];
      mask[0] <= desc_lead[entry] || (slot >= 8'd4);
      mask[1] <= desc_lead[entry] || (slot >= 8'd3);
      mask[2] <= desc_trail[entry] || (slot <= 8'd252);
      mask[3] <= desc_trail[entry] || (slot <= 8'd251);
    end
  end

  // Build the eight stored patterns again for a new chunk or a new edge mask
  assign rebuild = !table_valid || (table_mask != mask) || (table_entry != item_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 8'd2;
      entry <= 1'b0;
      step <= '0;
      plane <= '0;
      remaining <= '0;
      term_valid <= 1'b0;
      table_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (take) begin
        sum_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (capture) begin
            state <= BUILD;
            slot <= (slot == 8'd253) ? 8'd2 : slot + 8'd1;
            entry <= (slot == 8'd253) ? !entry : entry;
          end
        end
        BUILD: begin
          if (rebuild && (step != 3'd7)) begin
            step <= step + 3'd1;
            table_valid <= 1'b0;
          end else begin
            step <= '0;
            table_valid <= 1'b1;
            state <= RUN;
            plane <= qam;
            remaining <= {1'b0, qam} + 3'd1;
          end
        end
        RUN: begin
          term_valid <= (remaining != 3'd0);
          if (remaining != 3'd0) begin
            plane <= plane - 2'd1;
            remaining <= remaining - 3'd1;
          end else begin
            state <= DONE;
          end
        end
        default: begin
          if (!sum_valid || take) begin
            state <= IDLE;
            sum_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      table_mask <= mask;
      table_entry <= item_entry;
    end
  end

  // Step through the patterns in Gray order, one tap changing sign a step
  assign address = step ^ (step >> 1);
  assign flip = step[0] ? 2'd0 : (step[1] ? 2'd1 : 2'd2);

  for (genvar h = 0; h < 2; h++) begin : g_head
    logic signed [11:0] tap [4];
    logic signed [14:0] value;
    logic signed [14:0] previous;
    logic signed [14:0] twice;

    for (genvar p = 0; p < 4; p++) begin : g_tap
      assign tap[p] = mask[p] ? $signed(desc_taps[item_entry][48*h + 12*p +: 12]) : 12'sd0;
    end

    assign twice = 15'(tap[flip]) <<< 1;
    assign value = (step == 3'd0) ? -(15'(tap[0]) + 15'(tap[1]) + 15'(tap[2]) + 15'(tap[3]))
                                  : (address[flip] ? previous + twice : previous - twice);

    always_ff @(posedge clk) begin
      if (state == BUILD) begin
        previous <= value;
      end
    end

    for (genvar a = 0; a < 8; a++) begin : g_pattern
      logic               pattern_clk;
      logic signed [14:0] stored;

      clock_gate u_gate (
        .clk     (clk),
        .enable  ((state == BUILD) && rebuild && (address == 3'(a))),
        .scan_en (scan_en),
        .gclk    (pattern_clk)
      );

      always_ff @(posedge pattern_clk) begin
        stored <= value;
      end

      assign pattern[h][a] = stored;
    end
  end

  // Look up one bit plane a cycle, top plane first, and add it in the next
  for (genvar x = 0; x < 4; x++) begin : g_sum
    localparam int HEAD = x / 2;
    localparam int DIMENSION = x % 2;

    logic [3:0] code;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        code[p] = neighbour[p][4*DIMENSION + 32'(plane)];
      end
    end

    always_ff @(posedge clk) begin
      term[x] <= code[3] ? -pattern[HEAD][~code[2:0]] : pattern[HEAD][code[2:0]];
    end

    always_ff @(posedge clk) begin
      if (state == BUILD) begin
        acc[x] <= '0;
      end else if (term_valid) begin
        acc[x] <= (acc[x] <<< 1) + 18'(term[x]);
      end
    end
  end

  // Hand the sums to the scheduler
  always_ff @(posedge clk) begin
    if ((state == DONE) && (!sum_valid || take)) begin
      sum_slot <= item_slot;
      sum_entry <= item_entry;
      for (int x = 0; x < 4; x++) begin
        sum[x] <= acc[x];
      end
    end
  end

endmodule
