// Status flag test
module status_flags_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        slot_done;
  logic        symbol_sent;
  logic        err_count;
  logic        err_order;
  logic        err_discard;
  logic        err_stale;
  logic        offsets_update;
  logic [15:0] step_a;
  logic [15:0] step_b;
  logic [3:0]  errors_clear;
  logic        counts_clear;
  logic [31:0] status_slots;
  logic [31:0] status_symbols;
  logic [3:0]  status_errors;
  logic [15:0] status_step_a;
  logic [15:0] status_step_b;
  logic [3:0]  events;
  int          errors = 0;

  status_counters dut (.*);

  assign {err_stale, err_discard, err_order, err_count} = events;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Drive one clk cycle of events and clear requests at the falling edge, and
  // return at the next falling edge, after the flags have taken them.
  task automatic cycle(logic [3:0] set, logic [3:0] clear);
    events = set;
    errors_clear = clear;
    @(negedge clk);
  endtask

  // Send one clear request. The register block holds errors_clear for one
  // axil_clk cycle, which is two clk cycles, and the flags must act once.
  task automatic request(logic [3:0] clear, logic [3:0] first_set, logic [3:0] second_set);
    cycle(first_set, clear);
    cycle(second_set, clear);
    cycle('0, '0);
  endtask

  // compare the flags
  function automatic void check(string what, string when, logic [3:0] value);
    if (status_errors !== value) begin
      $display("FAIL %s: ERRORS[3:0] %b %s, expected %b", what, status_errors, when, value);
      errors++;
    end
  endfunction

  // Clear every flag, then set the flags of start with one event cycle.
  task automatic load(string what, logic [3:0] start);
    request(4'hF, '0, '0);
    cycle(start, '0);
    cycle('0, '0);
    check(what, "after setting the starting flags", start);
  endtask

  // Clear ERRORS[index] with its own event in cycle event_cycle of the
  // request (0 the first, 1 the second, -1 none), and check the flags after
  // each cycle of the request and three cycles after it. An event in the
  // first cycle must also outlast the second, where a request that acted in
  // both cycles would clear it again.
  task automatic clear_case(string name, int index, int event_cycle, logic [3:0] start);
    logic [3:0] mask = 4'b0001 << index;
    logic [3:0] first_set = (event_cycle == 0) ? mask : 4'b0000;
    logic [3:0] second_set = (event_cycle == 1) ? mask : 4'b0000;
    logic [3:0] after_first = (start & ~mask) | first_set;
    logic [3:0] after_second = after_first | second_set;
    string what = $sformatf("ERRORS[%0d] %s, flag %0s before", index, name, (start & mask) != 0 ? "set" : "clear");
    int failed = errors;

    load(what, start);
    cycle(first_set, mask);
    check(what, "after the first cycle of the request", after_first);
    cycle(second_set, mask);
    check(what, "after the second cycle of the request", after_second);
    repeat (3) cycle('0, '0);
    check(what, "three cycles after the request", after_second);
    if (errors == failed) begin
      $display("  ok  %s", what);
    end
  endtask

  // Set ERRORS[index] alone and keep it through idle cycles and a clear of the other flags.
  task automatic sticky_case(int index);
    logic [3:0] mask = 4'b0001 << index;
    string what = $sformatf("ERRORS[%0d] set by its event and kept", index);
    int failed = errors;

    load(what, 4'h0);
    cycle(mask, '0);
    repeat (20) cycle('0, '0);
    check(what, "20 cycles after its event", mask);
    request(~mask, '0, '0);
    check(what, "after a clear of the other flags", mask);
    cycle(mask, '0);
    cycle('0, '0);
    check(what, "after a second event", mask);
    if (errors == failed) begin
      $display("  ok  %s", what);
    end
  endtask

  // Hold rst_n low for cycles clk cycles with every event raised.
  task automatic reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) cycle(4'hF, '0);
    rst_n = 1'b1;
    events = '0;
  endtask

  initial begin
    int failed;
    $display("status_flags_tb: ERRORS flags of the status counters, clear requests of two clk cycles");
    rst_n = 1'b0;
    scan_en = 1'b0;
    slot_done = 1'b0;
    symbol_sent = 1'b0;
    offsets_update = 1'b0;
    step_a = '0;
    step_b = '0;
    events = '0;
    errors_clear = '0;
    counts_clear = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("power-up reset", "after the reset", 4'h0);
    if (errors == 0) begin
      $display("  ok  power-up reset clears every flag");
    end

    // Check each flag alone, ERRORS[3] first
    for (int index = 3; index >= 0; index--) begin
      $display("  ERRORS[%0d]", index);
      sticky_case(index);
      clear_case("cleared by a request without its event", index, -1, 4'hF);
      clear_case("kept by its event in the first cycle of a clear", index, 0, 4'hF);
      clear_case("kept by its event in the first cycle of a clear", index, 0, 4'hF & ~(4'b0001 << index));
      clear_case("set by its event in the second cycle of a clear", index, 1, 4'hF);
      clear_case("set by its event in the second cycle of a clear", index, 1, 4'hF & ~(4'b0001 << index));
    end

    // Clear every flag with one request, two of them meeting their events
    $display("  all flags");
    failed = errors;
    load("clear of every flag", 4'hF);
    request(4'hF, 4'b1000, 4'b0010);
    check("clear of every flag, events of ERRORS[3] and ERRORS[1] in its two cycles", "after the request", 4'b1010);
    if (errors == failed) begin
      $display("  ok  clear of every flag, events of ERRORS[3] and ERRORS[1] in its two cycles");
    end

    // Reset with every flag set and every event raised
    failed = errors;
    load("reset", 4'hF);
    reset(4);
    check("reset with every event raised", "at the end of the reset", 4'h0);
    cycle('0, '0);
    check("reset with every event raised", "in the first cycle after the reset", 4'h0);
    if (errors == failed) begin
      $display("  ok  reset clears every flag, and events during it are not recorded");
    end

    // Send an event and a clear in the first cycle after a reset
    failed = errors;
    load("first cycle after a reset", 4'hF);
    reset(4);
    cycle(4'b1000, '0);
    check("event of ERRORS[3] in the first cycle after a reset", "after it", 4'b1000);
    load("first cycle after a reset", 4'hF);
    reset(4);
    request(4'hF, 4'b1000, '0);
    check("clear of every flag in the first cycle after a reset, with the event of ERRORS[3]", "after the request",
          4'b1000);
    if (errors == failed) begin
      $display("  ok  events and a clear in the first cycle after a reset");
    end

    if (errors == 0) begin
      $display("PASS status_flags_tb");
      $finish;
    end else begin
      $display("FAIL status_flags_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // end a hung test
  initial begin
    #100us;
    $display("FAIL status_flags_tb: watchdog");
    $fatal(1);
  end

endmodule
