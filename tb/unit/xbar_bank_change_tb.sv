// Crossbar bank changes
module xbar_bank_change_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTS = 4;
  localparam int CREDITS = 4;
  localparam int LATENCY = 7;
  localparam int PORT = 1;
  localparam int RUN = 64;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   part_req_valid;
  logic [43:0]  part_req_addr;
  logic [3:0]   part_rsp_valid;
  logic [511:0] part_rsp_data;
  logic         est_req_valid;
  logic         est_req_ready;
  logic         est_req_we;
  logic [10:0]  est_req_addr;
  logic [127:0] est_req_wdata;
  logic         est_rsp_valid;
  logic [127:0] est_rsp_data;

  xbar dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  function automatic logic [127:0] pattern(int bank, int word);
    return {4{8'(bank), 8'(word), 16'(bank * 4099 + word * 37 + 5)}};
  endfunction

  // Requests of the partition under test, in the order sent
  logic [10:0] plan [$];
  int          sent_at [$];
  logic [10:0] sent_addr [$];
  int          latency [$];
  int          issued;
  int          answered;
  bit          go;

  // Model the partition's request register, input register and credit
  // counter as the detector has them: a credit comes back at the edge after
  // the input register takes the response.
  logic [2:0]   outstanding;
  logic         rsp_valid_q;
  int           edge_count;
  int           errors = 0;

  always @(posedge clk) begin
    bit request;
    int sent;
    logic [10:0] addr;
    request = rst_n && go && (issued < plan.size()) && (outstanding < 3'(CREDITS));
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      part_req_valid <= '0;
      outstanding <= '0;
      rsp_valid_q <= 1'b0;
    end else begin
      part_req_valid[PORT] <= request;
      if (request) begin
        part_req_addr[11*PORT +: 11] <= plan[issued];
        sent_at.push_back(edge_count);
        sent_addr.push_back(plan[issued]);
        issued <= issued + 1;
      end
      rsp_valid_q <= part_rsp_valid[PORT];
      outstanding <= outstanding + 3'(request) - 3'(rsp_valid_q);
      if (part_rsp_valid[PORT]) begin
        if (sent_at.size() == 0) begin
          $display("FAIL at edge %0d: a response without a request", edge_count);
          errors++;
        end else begin
          sent = sent_at.pop_front();
          addr = sent_addr.pop_front();
          latency.push_back(edge_count - sent);
          answered <= answered + 1;
          if (part_rsp_data[128*PORT +: 128] !== pattern(addr[10:8], addr[7:0])) begin
            $display("FAIL at edge %0d: bank %0d word %0d read %h", edge_count, addr[10:8], addr[7:0],
                     part_rsp_data[128*PORT +: 128]);
            errors++;
          end
        end
      end
    end
  end

  // Keep the edge at which each request was loaded, for the rates
  int loaded [$];

  always @(posedge clk) begin
    if (rst_n && part_req_valid[PORT]) begin
      loaded.push_back(edge_count - 1);
    end
  end

  // Offer the estimator port's requests back to back, as the estimator does
  // while the FIFO has room, and keep the edge at which each is taken.
  typedef struct {
    logic [10:0] addr;
    logic        write;
  } est_request_t;

  est_request_t est_plan [$];
  int           est_taken [$];
  logic [10:0]  est_due [$];
  int           est_next;
  int           est_answered;
  bit           est_go;

  always @(posedge clk) begin
    logic [10:0] addr;
    if (rst_n && est_go && est_req_valid && est_req_ready) begin
      est_taken.push_back(edge_count);
      if (!est_req_we) begin
        est_due.push_back(est_req_addr);
      end
    end
    if (rst_n && est_go && est_rsp_valid) begin
      est_answered <= est_answered + 1;
      if (est_due.size() == 0) begin
        $display("FAIL at edge %0d: an estimator response without a read", edge_count);
        errors++;
      end else begin
        addr = est_due.pop_front();
        if (est_rsp_data !== pattern(addr[10:8], addr[7:0])) begin
          $display("FAIL at edge %0d: estimator read of bank %0d word %0d gave %h", edge_count, addr[10:8],
                   addr[7:0], est_rsp_data);
          errors++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (est_go) begin
      if (est_req_valid && est_req_ready_q) begin
        est_next = est_next + 1;
      end
      est_req_valid = est_next < est_plan.size();
      if (est_req_valid) begin
        est_req_addr = est_plan[est_next].addr;
        est_req_we = est_plan[est_next].write;
        est_req_wdata = pattern(est_req_addr[10:8], est_req_addr[7:0]);
      end
    end
  end

  // remember whether the offer of the last edge was taken
  logic est_req_ready_q;

  always @(posedge clk) begin
    est_req_ready_q <= est_req_ready;
  end

  // Run the estimator port's plan and check the cycles that its last 32
  // requests took to enter the FIFO.
  task automatic run_estimator(string name, int expected);
    int waited = 0;
    int span;
    est_next = 0;
    est_answered = 0;
    est_taken.delete();
    est_due.delete();
    est_go = 1'b1;
    while (est_next < est_plan.size() && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    est_go = 1'b0;
    est_req_valid = 1'b0;
    span = est_taken[est_taken.size() - 1] - est_taken[est_taken.size() - 33];
    $display("  %-34s last 32 requests taken in %0d cycles", name, span);
    if (est_taken.size() != est_plan.size() || span != expected) begin
      $display("FAIL %s: %0d of %0d taken, last 32 in %0d cycles, expected %0d", name, est_taken.size(),
               est_plan.size(), span, expected);
      errors++;
    end
  endtask

  // run the plan and wait for every response
  task automatic run(string name);
    int waited = 0;
    issued = 0;
    answered = 0;
    latency.delete();
    loaded.delete();
    @(negedge clk);
    go = 1'b1;
    while (answered < plan.size() && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    go = 1'b0;
    repeat (12) @(negedge clk);
    if (answered != plan.size()) begin
      $display("FAIL %s: %0d of %0d responses", name, answered, plan.size());
      errors++;
    end
  endtask

  function automatic string list(int values [$], int count);
    string text = "";
    for (int i = 0; i < count && i < values.size(); i++) begin
      text = {text, $sformatf("%0d ", values[i])};
    end
    return text;
  endfunction

  // check the latencies of a burst against the expected ones
  function automatic void expect_latencies(string name, int expected [$]);
    string got = list(latency, expected.size());
    $display("  %-34s latencies %s", name, got);
    if (got != list(expected, expected.size())) begin
      $display("FAIL %s: latencies %s, expected %s", name, got, list(expected, expected.size()));
      errors++;
    end
  endfunction

  // Check the request rate over the run after its first burst. The rate is
  // given as the number of cycles that a group of CREDITS requests takes.
  function automatic void expect_period(string name, int period);
    int span = loaded[loaded.size() - 1] - loaded[CREDITS];
    int groups = (loaded.size() - 1 - CREDITS) / CREDITS;
    int high = 0;
    for (int i = 0; i < latency.size(); i++) begin
      high = (latency[i] > high) ? latency[i] : high;
    end
    $display("  %-34s %0d requests in %0d cycles after the first burst, %0d cycles per %0d, latency up to %0d",
             name, loaded.size() - 1 - CREDITS, span, span / groups, CREDITS, high);
    if (span != groups * period) begin
      $display("FAIL %s: %0d cycles for %0d groups of %0d, expected %0d a group", name, span, groups, CREDITS,
               period);
      errors++;
    end
  endfunction

  initial begin
    $display("xbar_bank_change_tb: request FIFO waits when requests change bank");
    rst_n = 1'b0;
    scan_en = 1'b0;
    go = 1'b0;
    est_go = 1'b0;
    part_req_addr = '0;
    est_req_valid = 1'b0;
    est_req_we = 1'b1;
    est_req_addr = '0;
    est_req_wdata = '0;
    edge_count = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // write the first 16 words of every bank
    $display("  writing 16 words of every bank");
    for (int word = 0; word < 16; word++) begin
      for (int bank = 0; bank < 8; bank++) begin
        est_req_valid = 1'b1;
        est_req_addr = {3'(bank), 8'(word)};
        est_req_wdata = pattern(bank, word);
        @(posedge clk);
        while (!est_req_ready) begin
          @(posedge clk);
        end
        @(negedge clk);
      end
    end
    est_req_valid = 1'b0;
    repeat (20) @(negedge clk);

    // four back-to-back requests to one bank
    plan.delete();
    for (int i = 0; i < CREDITS; i++) begin
      plan.push_back({3'd5, 8'(i)});
    end
    run("burst on one bank");
    expect_latencies("burst on one bank", '{7, 7, 7, 7});

    // four back-to-back requests, each to another bank
    plan.delete();
    for (int i = 0; i < CREDITS; i++) begin
      plan.push_back({3'(i), 8'(i)});
    end
    run("burst changing bank");
    expect_latencies("burst changing bank", '{7, 8, 9, 10});

    // a long run that changes bank at every request
    plan.delete();
    for (int i = 0; i < RUN + 1; i++) begin
      plan.push_back({3'(i % 8), 8'(i % 16)});
    end
    run("run changing bank");
    expect_latencies("run changing bank", '{7, 8, 9, 10, 7, 7, 7, 7});
    expect_period("run changing bank", 9);

    // a long run in the partition's own order: two words of a bank, then the next bank
    plan.delete();
    for (int i = 0; i < RUN + 1; i++) begin
      plan.push_back({3'((i / 2) % 8), 8'(i % 16)});
    end
    run("run in pairs");
    expect_latencies("run in pairs", '{7, 7, 8, 8, 7, 7, 7, 7});
    expect_period("run in pairs", 9);

    // a long run on one bank
    plan.delete();
    for (int i = 0; i < RUN + 1; i++) begin
      plan.push_back({3'd2, 8'(i % 16)});
    end
    run("run on one bank");
    expect_latencies("run on one bank", '{7, 7, 7, 7, 7, 7, 7, 7});
    expect_period("run on one bank", 9);

    // estimator port, one bank and changing banks, reads and writes
    est_plan.delete();
    for (int i = 0; i < RUN; i++) begin
      est_plan.push_back('{{3'd4, 8'(i % 16)}, 1'b0});
    end
    run_estimator("estimator reads on one bank", 32);
    est_plan.delete();
    for (int i = 0; i < RUN; i++) begin
      est_plan.push_back('{{3'(i % 8), 8'(i % 16)}, 1'b0});
    end
    run_estimator("estimator reads changing bank", 64);
    est_plan.delete();
    for (int i = 0; i < RUN; i++) begin
      est_plan.push_back('{{3'd4, 8'(i % 16)}, 1'b1});
    end
    run_estimator("estimator writes on one bank", 64);
    est_plan.delete();
    for (int i = 0; i < RUN; i++) begin
      est_plan.push_back('{{3'((i / 2) % 8), 8'(i % 16)}, 1'b1});
    end
    run_estimator("estimator writes in pairs", 64);

    // partition reads on a bank that the estimator writes at its full rate
    est_plan.delete();
    for (int i = 0; i < RUN; i++) begin
      est_plan.push_back('{{3'd6, 8'(i % 16)}, 1'b1});
    end
    plan.delete();
    for (int i = 0; i < RUN + 1; i++) begin
      plan.push_back({3'd6, 8'(i % 16)});
    end
    fork
      run_estimator("estimator writes beside reads", 72);
      run("reads beside estimator writes");
    join
    expect_latencies("reads beside estimator writes", '{7, 8, 9, 10, 7, 7, 7, 7, 7, 7, 7, 7});
    expect_period("reads beside estimator writes", 9);

    if (errors == 0) begin
      $display("PASS xbar_bank_change_tb");
      $finish;
    end else begin
      $display("FAIL xbar_bank_change_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // end a hung test
  initial begin
    #100us;
    $display("FAIL xbar_bank_change_tb: watchdog");
    $fatal(1);
  end

endmodule
