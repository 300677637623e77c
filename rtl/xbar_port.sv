// Crossbar requester port
module xbar_port
  import pusch_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int SECOND_WIDTH = WIDTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // request FIFO
  input  logic                    push,
  input  logic [BANKS-1:0]        push_target,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,
  output logic                    full,
  output logic [BANKS-1:0]        head_target,
  output logic [WIDTH-1:0]        head,
  output logic [BANKS-1:0]        second_target,
  output logic [SECOND_WIDTH-1:0] second,
  // response
  input  logic                    select_valid,
  input  logic [127:0]            select_data,
  output logic                    rsp_valid,
  output logic [127:0]            rsp_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] valid_below;
  logic [DEPTH-1:0] push_slot;
  logic [DEPTH-1:0] take_push;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] load;
  logic [BANKS-1:0] target [DEPTH+1];
  logic [WIDTH-1:0] entry [DEPTH+1];

  logic             repeat_valid;
  logic [127:0]     repeat_data;
  logic             repeat_clk;

  // find the entry that takes a push
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign valid_below = {valid[DEPTH-2:0], 1'b1};
  assign push_slot = pop ? (valid & ~valid_above) : (~valid & valid_below);
  assign take_push = push_slot & {DEPTH{push}};
  assign shift = valid_above & {DEPTH{pop}};
  assign load = take_push | shift;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (pop ? valid_above : valid) | take_push;
    end
  end

  // treat the place above the last entry as empty
  assign target[DEPTH] = '0;
  assign entry[DEPTH] = push_data;

  // entries, shifted toward the head on a pop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [BANKS-1:0] bank;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    // Keep the bank target at zero while the entry is empty, so that the
    // arbiters take it straight from the register.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank <= '0;
      end else if (shift[i]) begin
        bank <= target[i+1];
      end else if (take_push[i]) begin
        bank <= push_target;
      end else if (pop) begin
        bank <= '0;
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= shift[i] ? entry[i+1] : push_data;
    end

    assign target[i] = bank;
    assign entry[i] = data;
  end

  assign full = valid[DEPTH-1];
  assign head_target = target[0];
  assign head = entry[0];
  assign second_target = target[1];
  assign second = entry[1][WIDTH-1 -: SECOND_WIDTH];

`ifndef SYNTHESIS
  // Check the pops from the first edge after a reset has acted: before it
  // the state is arbitrary
  logic reset_acted = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      assert (!pop || valid[0]) else $error("xbar_port: pop from an empty FIFO");
    end
  end
`endif

  // return repeat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_valid <= 1'b0;
    end else begin
      repeat_valid <= select_valid;
    end
  end

  clock_gate u_repeat_gate (
    .clk     (clk),
    .enable  (select_valid),
    .scan_en (scan_en),
    .gclk    (repeat_clk)
  );

  always_ff @(posedge repeat_clk) begin
    repeat_data <= select_data;
  end

  assign rsp_valid = repeat_valid;
  assign rsp_data = repeat_data;

endmodule
