// Decision reader and sliding window
module det_window (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] headers,
  input  logic       desc_lead [2],
  input  logic       desc_trail [2],
  input  logic [2:0] dec_chunks,
  input  logic [7:0] dec_slots,
  output logic       read_pending,
  output logic [7:0] read_slot,
  input  logic       read_fire,
  input  logic [7:0] read_data,
  input  logic       pop_one,
  input  logic       pop_chunk,
  output logic [3:0] count,
  output logic [7:0] window [5]
);

  localparam int DEPTH = 8;

  logic [2:0] chunk;
  logic [7:0] slot;
  logic       fired;
  logic       data_valid;
  logic [7:0] data;
  logic       busy;
  logic       room;
  logic       missing;
  logic       written;
  logic       step;
  logic       push;
  logic [7:0] push_word;
  logic [3:0] popped;
  logic [7:0] entry [DEPTH];

  // Walk the slots of each chunk in order, one read at a time
  assign busy = read_pending || fired || data_valid;
  assign room = (count < 4'(DEPTH));
  assign missing = (!desc_lead[chunk[0]] && (slot < 8'd2))
                   || (!desc_trail[chunk[0]] && (slot > 8'd253));
  assign written = (dec_chunks != chunk) || (slot < dec_slots);
  assign step = !busy && room && (headers != chunk) && (missing || written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk <= '0;
      slot <= '0;
      read_pending <= 1'b0;
      fired <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      fired <= read_fire;
      data_valid <= fired;
      if (read_fire) begin
        read_pending <= 1'b0;
      end
      if (step) begin
        read_pending <= !missing;
        slot <= slot + 8'd1;
        if (slot == 8'd255) begin
          chunk <= chunk + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      read_slot <= slot;
    end
    if (fired) begin
      data <= read_data;
    end
  end

  // Missing neighbours at the carrier edges enter as zero
  assign push = (step && missing) || data_valid;
  assign push_word = data_valid ? data : 8'd0;
  assign popped = pop_chunk ? 4'd5 : (pop_one ? 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count - popped + 4'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && (4'(k) == count - popped)) begin
        entry[k] <= push_word;
      end else if (k + 32'(popped) < DEPTH) begin
        entry[k] <= entry[k + 32'(popped)];
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_window
    assign window[k] = entry[k];
  end

endmodule
