// Sample input buffer
module disp_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [95:0] s_tdata,
  input  logic [23:0] s_tuser,
  input  logic        s_tlast,
  output logic        head_valid,
  output logic [95:0] head_data,
  output logic [23:0] head_user,
  output logic        head_last,
  input  logic        pop
);

  localparam int WIDTH = 96 + 24 + 1;
  localparam int START_BIT = 96 + pusch_pkg::TUSER_SLOT_START;

  logic [WIDTH-1:0] in_word;
  logic [WIDTH-1:0] head_word;
  logic [WIDTH-1:0] spare_word;
  logic             spare_valid;
  logic             ready_q;
  logic             take;
  logic             head_free;
  logic             load_head;
  logic             load_spare;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_start_next;
  logic             head_clk;
  logic             spare_clk;

  // Take a beat only while out of reset
  assign s_tready = ready_q && rst_n;
  assign take = s_tvalid && s_tready;
  assign in_word = {s_tlast, s_tuser, s_tdata};

  // Fill the head first, the spare while the head is held
  assign head_free = !head_valid || pop;
  assign load_head = head_free && (spare_valid || take);
  assign load_spare = take && (spare_valid || !head_free);

  assign head_valid_next = (head_valid && !pop) || spare_valid || take;
  assign spare_valid_next = (spare_valid && !head_free) || load_spare;

  always_comb begin
    if (!load_head) begin
      head_start_next = head_word[START_BIT];
    end else if (spare_valid) begin
      head_start_next = spare_word[START_BIT];
    end else begin
      head_start_next = in_word[START_BIT];
    end
  end

  // Stop behind a slot-start beat, so that the port holds the next beat until the start is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= !spare_valid_next && !(head_valid_next && head_start_next);
    end
  end

  // Register the beats
  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (load_head),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (load_spare),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= spare_valid ? spare_word : in_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= in_word;
  end

  assign head_data = head_word[95:0];
  assign head_user = head_word[119:96];
  assign head_last = head_word[120];

endmodule
