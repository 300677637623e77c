// Bank round-robin arbiter
module xbar_arbiter
  import pusch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant,
  output logic [REQUESTERS-1:0] last
);

  logic [REQUESTERS-1:1] after_last;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] first_masked;
  logic [REQUESTERS-1:0] first_any;

  // take the first requester after the last winner, else the first one
  always_comb begin
    for (int r = 1; r < REQUESTERS; r++) begin
      after_last[r] = (last & REQUESTERS'((1 << r) - 1)) != '0;
    end
  end

  assign masked = request & {after_last, 1'b0};

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      first_masked[r] = masked[r] & ((masked & REQUESTERS'((1 << r) - 1)) == '0);
      first_any[r] = request[r] & ((request & REQUESTERS'((1 << r) - 1)) == '0);
    end
  end

  assign grant = (masked != '0) ? first_masked : first_any;

  // Keep the winner of every cycle. A cycle without requests clears it, and
  // the order stays fair, because nobody is waiting then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else begin
      last <= grant;
    end
  end

endmodule
