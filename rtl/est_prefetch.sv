// Prefetched first-symbol words
module est_prefetch #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  input  logic         flush,
  output logic         head_valid,
  output logic [127:0] head
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] valid_below;
  logic [DEPTH-1:0] take_push;
  logic [DEPTH-1:0] load;
  logic [127:0]     entry [DEPTH];

  // Entries shift toward the head, so the head is a plain register that
  // can feed the multipliers directly.
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign valid_below = {valid[DEPTH-2:0], 1'b1};
  assign take_push = {DEPTH{push}} & (pop ? (valid & ~valid_above) : (~valid & valid_below));
  assign load = take_push | (valid_above & {DEPTH{pop}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= (pop ? valid_above : valid) | take_push;
    end
  end

`ifndef SYNTHESIS
  // Check the pushes and pops from the first edge after a reset has acted:
  // before it the state is arbitrary
  logic reset_acted = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      assert (!pop || valid[0]) else $error("est_prefetch: pop from an empty FIFO");
      assert (!push || !valid[DEPTH-1] || pop) else $error("est_prefetch: push into a full FIFO");
    end
  end
`endif

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        data <= push_data;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        data <= take_push[i] ? push_data : entry[i+1];
      end
    end

    assign entry[i] = data;
  end

  assign head_valid = valid[0];
  assign head = entry[0];

endmodule
