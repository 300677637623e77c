// Register FIFO with a clock gate per entry
module det_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [WIDTH-1:0] store [DEPTH];

  // Rotate one-hot write and read slots and count the words held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count + CNT_W'(push) - CNT_W'(pop);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_slot[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign store[k] = word;
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | (store[k] & {WIDTH{read_slot[k]}});
    end
  end
  assign empty = (count == '0);

endmodule
