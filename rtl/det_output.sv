// Output FIFO and port registers
module det_output #(
  parameter int DEPTH = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [62:0]                push_entry,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       out_valid,
  output logic [63:0]                out_data,
  output logic                       out_last,
  input  logic                       out_ready
);

  logic        ready;
  logic        shown;
  logic        sent;
  logic        empty;
  logic        load;
  logic [62:0] head;
  logic        word_clk;
  logic        last;

  det_fifo #(
    .WIDTH (63),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_entry),
    .pop       (load),
    .head      (head),
    .empty     (empty),
    .count     (count)
  );

  // Register the ready at the pin, so a transfer is seen one cycle after it happens.
  // The merge lowers its ready for at least one cycle after each transfer, so the
  // word that stays on the port in that cycle is never taken twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      shown <= 1'b0;
    end else begin
      ready <= out_ready;
      shown <= out_valid;
    end
  end

  assign sent = shown && ready;
  assign load = !empty && (!out_valid || sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (sent) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_data[61:0] <= head[61:0];
    last <= head[62];
  end

  // The last flag is a control output: qualify the data register, which has no reset, by the valid
  assign out_last = last && out_valid;

  assign out_data[63:62] = 2'b00;

endmodule
