// Estimate read latency bench
module read_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS = 4;
  localparam int BANKS = 8;
  localparam int REQUESTERS = PARTITIONS + 1;
  localparam int ESTIMATOR = PARTITIONS;
  localparam int STAGES = 6;
  localparam int WORD_BASE = 200;
  localparam int WINDOW = 24;

  logic                                  clk;
  logic                                  axil_clk;
  logic                                  rst_n;
  logic                                  axil_rst_n;
  logic [PARTITIONS-1:0]                 launch;
  logic [10:0]                           launch_address;
  logic                                  store;
  logic [2:0]                            store_bank;
  logic [7:0]                            store_word;
  logic [127:0]                          store_data;
  logic [PARTITIONS-1:0]                 delay;
  logic                                  delay_value;
  logic [PARTITIONS-1:0]                 request_valid;
  logic [PARTITIONS-1:0][10:0]           request_address;
  logic [PARTITIONS-1:0]                 input_valid;
  logic [PARTITIONS-1:0][127:0]          input_data;
  logic [REQUESTERS-1:0]                 head_valid;
  logic [BANKS-1:0]                      command_valid;
  logic [BANKS-1:0][REQUESTERS-1:0]      access_tag;
  logic [BANKS-1:0][REQUESTERS-1:0]      read_tag;
  logic [REQUESTERS-1:0]                 select_valid;
  logic [REQUESTERS-1:0]                 repeat_valid;

  read_latency_dut dut (.*);

  // clocks, axil_clk rising with every other clk edge
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    axil_clk = 1'b0;
    forever begin
      @(posedge clk);
      axil_clk = 1'b1;
      @(posedge clk);
      axil_clk = 1'b0;
    end
  end

  function automatic logic [127:0] pattern(int bank, int partition);
    return {4{8'(16 * bank + partition), 8'h5A ^ 8'(bank), 16'(bank * 4099 + partition * 257 + 17)}};
  endfunction

  int late_partition = -1;
  int late_bank = -1;

  // Time one read from edge 0, when the request register captures it, with
  // the samples taken at the falling edge after each rising edge.
  task automatic measure(int partition, int bank);
    int first [STAGES + 2];
    int requests;
    int commands;
    int responses;
    int late_step;
    string remark;
    logic [127:0] expected;

    foreach (first[i]) begin
      first[i] = -1;
    end
    requests = 0;
    commands = 0;
    responses = 0;
    late_step = 0;
    remark = "";
    expected = pattern(bank, partition);
    if (request_valid !== '0 || head_valid !== '0 || command_valid !== '0 || input_valid !== '0) begin
      remark = {remark, " busy-before-request"};
    end

    // force the request for one cycle
    launch_address = {3'(bank), 8'(WORD_BASE + partition)};
    launch[partition] = 1'b1;
    @(negedge clk);
    launch = '0;
    if (request_address[partition] !== launch_address) begin
      remark = {remark, " address-not-captured"};
    end

    for (int n = 0; n < WINDOW; n++) begin
      // watch every other requester and bank
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q != partition && (request_valid[q] !== 1'b0 || head_valid[q] !== 1'b0)) begin
          remark = {remark, $sformatf(" contention-u_det%0d", q)};
        end
        if (q != partition && input_valid[q] !== 1'b0) begin
          remark = {remark, $sformatf(" response-at-u_det%0d", q)};
        end
      end
      if (head_valid[ESTIMATOR] !== 1'b0) begin
        remark = {remark, " contention-estimator"};
      end
      for (int k = 0; k < BANKS; k++) begin
        if (k != bank && command_valid[k] !== 1'b0) begin
          remark = {remark, $sformatf(" access-at-bank%0d", k)};
        end
      end

      // count the request, the access and the response
      requests += int'(request_valid[partition] === 1'b1);
      commands += int'(command_valid[bank] === 1'b1);
      responses += int'(input_valid[partition] === 1'b1);
      if (request_valid[partition] === 1'bx || command_valid[bank] === 1'bx || input_valid[partition] === 1'bx) begin
        remark = {remark, " unknown-valid"};
      end

      // note the edge at which each register first holds the read
      if (first[0] < 0 && head_valid[partition] === 1'b1) first[0] = n;
      if (first[1] < 0 && command_valid[bank] === 1'b1) first[1] = n;
      if (first[2] < 0 && access_tag[bank][partition] === 1'b1) first[2] = n;
      if (first[3] < 0 && read_tag[bank][partition] === 1'b1) first[3] = n;
      if (first[4] < 0 && select_valid[partition] === 1'b1) first[4] = n;
      if (first[5] < 0 && repeat_valid[partition] === 1'b1) first[5] = n;
      if (first[6] < 0 && input_valid[partition] === 1'b1) first[6] = n;
      if (first[7] < 0 && input_data[partition] === expected) first[7] = n;

      // Hold the return repeat register's valid low for one edge, then high
      // for one, so that the pair's response arrives a cycle late.
      if (partition == late_partition && bank == late_bank) begin
        if (late_step == 0 && first[4] == n) begin
          delay[partition] = 1'b1;
          delay_value = 1'b0;
          late_step = 1;
        end else if (late_step == 1) begin
          delay_value = 1'b1;
          late_step = 2;
        end else if (late_step == 2) begin
          delay = '0;
          late_step = 3;
        end
      end
      @(negedge clk);
    end

    if (requests != 1) remark = {remark, $sformatf(" %0d-request-cycles", requests)};
    if (commands != 1) remark = {remark, $sformatf(" %0d-bank-accesses", commands)};
    if (responses != 1) remark = {remark, $sformatf(" %0d-responses", responses)};
    if (remark == "") remark = " clean";
    $display("ROW %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d%s", partition, bank, first[6], first[7], first[0], first[1],
             first[2], first[3], first[4], first[5], remark);
  endtask

  initial begin
    string late;

    if ($value$plusargs("extra_delay=%s", late)) begin
      void'($sscanf(late, "%d,%d", late_partition, late_bank));
      $display("read latency: u_det%0d's read of bank %0d is held back one cycle", late_partition, late_bank);
    end

    // reset both domains
    $display("read latency: reset");
    launch = '0;
    launch_address = '0;
    store = 1'b0;
    store_bank = '0;
    store_word = '0;
    store_data = '0;
    delay = '0;
    delay_value = 1'b0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (32) @(negedge clk);

    // write one word of each pair at the bank macros' pins
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        store_bank = 3'(bank);
        store_word = 8'(WORD_BASE + partition);
        store_data = pattern(bank, partition);
        store = 1'b1;
        @(negedge clk);
        store = 1'b0;
        @(negedge clk);
      end
    end

    // check that nothing reads on its own
    for (int n = 0; n < 16; n++) begin
      if (request_valid !== '0 || head_valid !== '0 || command_valid !== '0 || input_valid !== '0) begin
        $display("FAIL read latency: the design is not idle after reset (request %b, heads %b, banks %b, inputs %b)",
                 request_valid, head_valid, command_valid, input_valid);
        $fatal(1);
      end
      @(negedge clk);
    end
    $display("read latency: idle after reset, timing one read at a time");

    // time every pair
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        measure(partition, bank);
      end
      $display("read latency: bank %0d done", bank);
    end
    $display("read latency: bench done");
    $finish;
  end

  // end a hung run
  initial begin
    #50us;
    $display("FAIL read latency: watchdog");
    $fatal(1);
  end

endmodule
