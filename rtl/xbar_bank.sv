// Estimate bank with its arbiter
module xbar_bank
  import pusch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // requesters whose head or second entry asks for this bank
  input  logic [REQUESTERS-1:0]      head_request,
  input  logic [REQUESTERS-1:0]      second_request,
  input  logic [REQUESTERS-1:0][7:0] head_word,
  input  logic [REQUESTERS-1:0][7:0] second_word,
  input  logic                       est_write,
  input  logic [127:0]               est_data,
  // bank results
  output logic [REQUESTERS-1:0]      grant,
  output logic [REQUESTERS-1:0]      read_tag,
  output logic [127:0]               read_data
);

  localparam int EST = REQUESTERS - 1;

  logic [REQUESTERS-1:0] offer;
  logic [REQUESTERS-1:0] winner;
  logic                  write_offer;
  logic                  write_win;
  logic [7:0]            word;

  logic                  command_valid;
  logic                  command_write;
  logic [7:0]            command_word;
  logic [127:0]          command_data;
  logic                  data_clk;

  logic [REQUESTERS-1:0] access_tag;
  logic [127:0]          sram_data;

  // A granted head leaves its FIFO one cycle late, so in that cycle the entry
  // behind it competes in its place, at this bank only, and the grant never
  // leaves the bank within a cycle. Writes compete only from the head, so the
  // write data needs no select.
  assign offer = (head_request & ~grant) | (second_request & grant);
  assign write_offer = head_request[EST] & ~grant[EST] & est_write;

  // arbitrate
  xbar_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (offer),
    .grant   (winner),
    .last    (grant)
  );

  assign write_win = winner[EST] & write_offer;

  // select the winner's word
  always_comb begin
    word = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      word = word | ({8{winner[r]}} & (grant[r] ? second_word[r] : head_word[r]));
    end
  end

  // bank command register, with the arbiter's last winner as its tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= winner != '0;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= write_win;
    command_word <= word;
  end

  // Load the write data whenever the estimator's head offers a write here.
  // It is granted at such an edge or waits with the same data.
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (write_offer),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    command_data <= est_data;
  end

  // memory
  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (command_valid),
    .we    (command_write),
    .addr  (command_word),
    .wdata (command_data),
    .rdata (sram_data)
  );

  // carry the read tag with the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_tag <= '0;
      read_tag <= '0;
    end else begin
      access_tag <= grant & ~(REQUESTERS'(command_write) << EST);
      read_tag <= access_tag;
    end
  end

  // bank read register
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

endmodule
