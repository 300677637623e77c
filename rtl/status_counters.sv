// Status counters and sticky flags
module status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_done,
  input  logic        symbol_sent,
  input  logic        err_count,
  input  logic        err_order,
  input  logic        err_discard,
  input  logic        err_stale,
  input  logic        offsets_update,
  input  logic [15:0] step_a,
  input  logic [15:0] step_b,
  input  logic [3:0]  errors_clear,
  input  logic        counts_clear,
  output logic [31:0] status_slots,
  output logic [31:0] status_symbols,
  output logic [3:0]  status_errors,
  output logic [15:0] status_step_a,
  output logic [15:0] status_step_b
);

  logic [3:0]  errors_clear_seen;
  logic        counts_clear_seen;
  logic [3:0]  errors_clear_edge;
  logic        counts_clear_edge;
  logic [3:0]  error_set;
  logic [1:0]  count_event;
  logic [31:0] count [2];
  logic        steps_clk;

  // Act once per clear request, which lasts two clk cycles
  assign errors_clear_edge = errors_clear & ~errors_clear_seen;
  assign counts_clear_edge = counts_clear && !counts_clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_clear_seen <= '0;
      counts_clear_seen <= 1'b0;
    end else begin
      errors_clear_seen <= errors_clear;
      counts_clear_seen <= counts_clear;
    end
  end

  // Keep the flags; an error in the clear cycle stays set
  assign error_set = {err_stale, err_discard, err_order, err_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_errors <= '0;
    end else begin
      status_errors <= (status_errors & ~errors_clear_edge) | error_set;
    end
  end

  // Count slots and soft symbols; an event in the clear cycle starts the new count.
  // Each count is kept in two halves, and a flag that the low half is full carries
  // into the high half, so that no carry ripples through all 32 bits.
  assign count_event = {symbol_sent, slot_done};

  for (genvar k = 0; k < 2; k++) begin : g_count
    logic        count_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (count_event[k] || counts_clear_edge || !rst_n),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else if (counts_clear_edge) begin
        low <= 16'(count_event[k]);
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        high <= high + 16'(low_full);
        low_full <= (low == 16'hFFFE);
      end
    end

    assign count[k] = {high, low};
  end

  assign status_slots = count[0];
  assign status_symbols = count[1];

  // Capture the phase steps of each slot whose offsets become ready
  clock_gate u_steps_gate (
    .clk     (clk),
    .enable  (offsets_update || !rst_n),
    .scan_en (scan_en),
    .gclk    (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    if (!rst_n) begin
      status_step_a <= '0;
      status_step_b <= '0;
    end else begin
      status_step_a <= step_a;
      status_step_b <= step_b;
    end
  end

endmodule
