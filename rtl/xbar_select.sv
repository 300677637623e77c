// Return select register
module xbar_select
  import pusch_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [BANKS-1:0]        bank_valid,
  input  logic [BANKS-1:0][127:0] bank_data,
  output logic                    select_valid,
  output logic [127:0]            select_data
);

  logic         any_bank;
  logic [127:0] selected;
  logic         select_clk;

  // Pick the bank that holds this requester's word. At most one bank does,
  // because a requester wins at most one bank a cycle.
  assign any_bank = bank_valid != '0;

  always_comb begin
    selected = '0;
    for (int k = 0; k < BANKS; k++) begin
      selected = selected | ({128{bank_valid[k]}} & bank_data[k]);
    end
  end

  // select register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= any_bank;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (any_bank),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= selected;
  end

endmodule
