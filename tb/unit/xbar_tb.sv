// Crossbar test
module xbar_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTS = 4;
  localparam int REQUESTERS = PARTS + 1;
  localparam int EST = PARTS;
  localparam int CREDITS = 4;
  localparam int LATENCY = 7;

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

  // Capture the outputs in the test's own input registers, as a partition does at edge 7.
  logic [3:0]   rsp_valid_q;
  logic [511:0] rsp_data_q;
  logic         est_rsp_valid_q;
  logic [127:0] est_rsp_data_q;
  logic         est_taken_q;
  int           edge_count;

  always @(posedge clk) begin
    rsp_valid_q <= part_rsp_valid;
    rsp_data_q <= part_rsp_data;
    est_rsp_valid_q <= est_rsp_valid;
    est_rsp_data_q <= est_rsp_data;
    est_taken_q <= est_req_valid && est_req_ready;
    edge_count <= edge_count + 1;
  end

  typedef struct {
    logic [10:0]  addr;
    logic         write;
    logic [127:0] data;
    int           gap;
  } request_t;

  typedef struct {
    logic [10:0]  addr;
    logic [127:0] data;
    int           sent;
  } pending_t;

  // Keep each requester's queues in an object: the simulator loses a push onto an element of an array of queues.
  class requester;
    request_t plan [$];
    pending_t due [$];
    int       served;
    int       fastest;
    int       slowest;

    function void add(request_t entry);
      plan.push_back(entry);
    endfunction

    // count down the head's gap, then tell whether the head may go
    function bit offer(int credits);
      if (plan.size() == 0) begin
        return 1'b0;
      end
      if (plan[0].gap > 0) begin
        plan[0].gap--;
        return 1'b0;
      end
      return due.size() < credits;
    endfunction

    function request_t head();
      return plan[0];
    endfunction

    function request_t send();
      return plan.pop_front();
    endfunction

    function void wait_for(logic [10:0] addr, logic [127:0] data, int sent);
      due.push_back('{addr, data, sent});
    endfunction

    function bit answered(output pending_t oldest);
      if (due.size() == 0) begin
        return 1'b0;
      end
      oldest = due.pop_front();
      return 1'b1;
    endfunction

    function bit busy();
      return plan.size() > 0 || due.size() > 0;
    endfunction

    function void clear();
      plan.delete();
      due.delete();
    endfunction
  endclass

  logic [127:0] memory [8][256];
  requester     port [REQUESTERS];
  int           errors = 0;
  int           seed = 1;

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >>> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at edge %0d: %s", edge_count, text);
    end
  endfunction

  function automatic void add(int who, int bank, int word, bit write, logic [127:0] data, int gap);
    request_t entry;
    entry.addr = {3'(bank), 8'(word)};
    entry.write = write;
    entry.data = data;
    entry.gap = gap;
    port[who].add(entry);
  endfunction

  // check one response against the oldest request of its requester
  function automatic void take_response(int who, logic [127:0] data);
    requester source = port[who];
    pending_t oldest;
    int latency;
    if (!source.answered(oldest)) begin
      error($sformatf("requester %0d got a response without a request", who));
      return;
    end
    latency = edge_count - oldest.sent;
    source.served++;
    source.fastest = (latency < source.fastest) ? latency : source.fastest;
    source.slowest = (latency > source.slowest) ? latency : source.slowest;
    if (data !== oldest.data) begin
      error($sformatf("requester %0d, bank %0d word %0d: read %h, expected %h", who,
                      oldest.addr[10:8], oldest.addr[7:0], data, oldest.data));
    end
  endfunction

  // Run one cycle of every requester at the falling edge, so the crossbar takes it at the next rising edge.
  always @(negedge clk) begin
    request_t done;
    request_t next;
    if (rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        if (rsp_valid_q[p]) begin
          take_response(p, rsp_data_q[128*p +: 128]);
        end
      end
      if (est_rsp_valid_q) begin
        take_response(EST, est_rsp_data_q);
      end

      // retire the estimator's accepted request in its own order
      if (est_taken_q) begin
        done = port[EST].send();
        if (done.write) begin
          memory[done.addr[10:8]][done.addr[7:0]] = done.data;
        end else begin
          port[EST].wait_for(done.addr, memory[done.addr[10:8]][done.addr[7:0]], edge_count);
        end
      end

      // send partition reads within the credits
      for (int p = 0; p < PARTS; p++) begin
        part_req_valid[p] <= 1'b0;
        if (port[p].offer(CREDITS)) begin
          next = port[p].send();
          part_req_valid[p] <= 1'b1;
          part_req_addr[11*p +: 11] <= next.addr;
          port[p].wait_for(next.addr, memory[next.addr[10:8]][next.addr[7:0]], edge_count);
        end
      end

      // offer the estimator's next request until it is taken
      est_req_valid <= 1'b0;
      if (port[EST].offer(1 << 30)) begin
        next = port[EST].head();
        est_req_valid <= 1'b1;
        est_req_we <= next.write;
        est_req_addr <= next.addr;
        est_req_wdata <= next.data;
      end
    end
  end

  function automatic bit idle();
    for (int r = 0; r < REQUESTERS; r++) begin
      if (port[r].busy()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait until every request has its response
  task automatic finish_phase(string name, int limit);
    int waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    if (!idle()) begin
      error($sformatf("%s: requests still open after %0d cycles", name, limit));
      for (int r = 0; r < REQUESTERS; r++) begin
        port[r].clear();
      end
    end
    if (max_latency() > 0) begin
      $display("  %-40s %5d cycles, served %0d/%0d/%0d/%0d/%0d, partition latency %0d to %0d", name, waited,
               served_by(0), served_by(1), served_by(2), served_by(3), served_by(EST), min_latency(), max_latency());
    end else begin
      $display("  %-40s %5d cycles, served %0d/%0d/%0d/%0d/%0d", name, waited, served_by(0), served_by(1), served_by(2),
               served_by(3), served_by(EST));
    end
  endtask

  function automatic int served_by(int who);
    return port[who].served;
  endfunction

  function automatic int fastest_of(int who);
    return port[who].fastest;
  endfunction

  function automatic int slowest_of(int who);
    return port[who].slowest;
  endfunction

  function automatic int min_latency();
    int low = fastest_of(0);
    for (int r = 1; r < PARTS; r++) begin
      low = (fastest_of(r) < low) ? fastest_of(r) : low;
    end
    return low;
  endfunction

  function automatic int max_latency();
    int high = slowest_of(0);
    for (int r = 1; r < PARTS; r++) begin
      high = (slowest_of(r) > high) ? slowest_of(r) : high;
    end
    return high;
  endfunction

  function automatic void start_phase();
    for (int r = 0; r < REQUESTERS; r++) begin
      port[r].served = 0;
      port[r].fastest = 1 << 30;
      port[r].slowest = 0;
    end
  endfunction

  initial begin
    int phase_errors;
    $display("xbar_tb: crossbar with its eight banks");
    rst_n = 1'b0;
    scan_en = 1'b0;
    part_req_valid = '0;
    part_req_addr = '0;
    est_req_valid = 1'b0;
    est_req_we = 1'b0;
    est_req_addr = '0;
    est_req_wdata = '0;
    rsp_valid_q = '0;
    est_rsp_valid_q = 1'b0;
    est_taken_q = 1'b0;
    edge_count = 0;
    for (int r = 0; r < REQUESTERS; r++) begin
      port[r] = new();
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // fill every bank word from the estimator
    start_phase();
    for (int word = 0; word < 256; word++) begin
      for (int bank = 0; bank < 8; bank++) begin
        add(EST, bank, word, 1'b1, random_word(), 0);
      end
    end
    finish_phase("estimator writes every word", 20000);

    // read a spread of words back through the estimator
    start_phase();
    for (int i = 0; i < 64; i++) begin
      add(EST, i % 8, (i * 37) % 256, 1'b0, '0, 0);
    end
    finish_phase("estimator reads", 1000);
    if (served_by(EST) != 64) begin
      error($sformatf("estimator got %0d responses for 64 reads", served_by(EST)));
    end

    // read, write back and read again one word, back to back
    start_phase();
    for (int i = 0; i < 8; i++) begin
      add(EST, i, 200 + i, 1'b0, '0, 0);
      add(EST, i, 200 + i, 1'b1, random_word(), 0);
      add(EST, i, 200 + i, 1'b0, '0, 0);
    end
    finish_phase("estimator read, write-back, read", 1000);

    // send one partition's requests to one bank back to back
    for (int p = 0; p < PARTS; p++) begin
      start_phase();
      for (int i = 0; i < 24; i++) begin
        add(p, (3 + p) % 8, (i * 11) % 256, 1'b0, '0, 0);
      end
      add(p, (3 + p) % 8, 9, 1'b0, '0, 0);
      add(p, (3 + p) % 8, 9, 1'b0, '0, 0);
      finish_phase($sformatf("partition %0d back to back", p), 1000);
      if (served_by(p) != 26) begin
        error($sformatf("partition %0d got %0d responses for 26 reads", p, served_by(p)));
      end
      if (fastest_of(p) != LATENCY || slowest_of(p) != LATENCY) begin
        error($sformatf("partition %0d alone took %0d to %0d cycles, not %0d", p, fastest_of(p), slowest_of(p), LATENCY));
      end
    end

    // Change bank at every request. Each one that follows its predecessor in the next cycle waits one cycle more
    // than it, so the fourth of a burst takes three more.
    start_phase();
    for (int i = 0; i < 40; i++) begin
      add(1, i % 8, (i * 29) % 256, 1'b0, '0, 0);
    end
    finish_phase("partition 1 changing bank", 1000);
    if (served_by(1) != 40 || fastest_of(1) != LATENCY || slowest_of(1) > LATENCY + CREDITS - 1) begin
      error($sformatf("partition 1 changing bank: %0d responses in %0d to %0d cycles", served_by(1), fastest_of(1),
                      slowest_of(1)));
    end

    // put all five requesters on one bank at once
    for (int bank = 0; bank < 8; bank += 5) begin
      start_phase();
      for (int i = 0; i < 120; i++) begin
        for (int p = 0; p < PARTS; p++) begin
          add(p, bank, (i * 7 + p) % 256, 1'b0, '0, 0);
        end
        add(EST, bank, (i * 13) % 256, 1'b0, '0, 0);
      end
      finish_phase($sformatf("five requesters on bank %0d", bank), 4000);
      for (int r = 0; r < REQUESTERS; r++) begin
        if (served_by(r) != 120) begin
          error($sformatf("requester %0d got %0d responses for 120 reads", r, served_by(r)));
        end
        if (fastest_of(r) < LATENCY && r < PARTS) begin
          error($sformatf("partition %0d answered in %0d cycles", r, fastest_of(r)));
        end
      end
    end

    // measure the share of each requester while all five wait on one bank
    start_phase();
    for (int i = 0; i < 400; i++) begin
      for (int p = 0; p < PARTS; p++) begin
        add(p, 6, (i + 50 * p) % 256, 1'b0, '0, 0);
      end
      add(EST, 6, i % 256, 1'b0, '0, 0);
    end
    repeat (600) @(negedge clk);
    begin
      int low;
      int high;
      low = served_by(0);
      high = served_by(0);
      for (int r = 1; r < REQUESTERS; r++) begin
        low = (served_by(r) < low) ? served_by(r) : low;
        high = (served_by(r) > high) ? served_by(r) : high;
      end
      $display("  share after 600 cycles on bank 6: %0d %0d %0d %0d %0d", served_by(0), served_by(1), served_by(2),
               served_by(3), served_by(EST));
      if (low * 4 < high * 3) begin
        error($sformatf("round-robin share uneven on one bank: %0d against %0d", low, high));
      end
    end
    finish_phase("five requesters, share", 6000);

    // mix random reads on every bank with gaps
    start_phase();
    for (int i = 0; i < 300; i++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        add(r, next_random() % 8, next_random() % 256, 1'b0, '0, (next_random() % 4 == 0) ? next_random() % 3 : 0);
      end
    end
    finish_phase("random reads on every bank", 8000);
    for (int r = 0; r < REQUESTERS; r++) begin
      if (served_by(r) != 300) begin
        error($sformatf("requester %0d got %0d responses for 300 reads", r, served_by(r)));
      end
    end

    // write and read from the estimator while the partitions read other words
    start_phase();
    for (int i = 0; i < 200; i++) begin
      for (int p = 0; p < PARTS; p++) begin
        add(p, next_random() % 8, next_random() % 128, 1'b0, '0, 0);
      end
      add(EST, i % 8, 128 + (i % 128), i % 3 != 2, random_word(), 0);
    end
    finish_phase("estimator writes under partition reads", 8000);

    phase_errors = errors;
    if (phase_errors == 0) begin
      $display("PASS xbar_tb");
      $finish;
    end else begin
      $display("FAIL xbar_tb: %0d errors", phase_errors);
      $fatal(1);
    end
  end

  // end a hung test
  initial begin
    #200us;
    $display("FAIL xbar_tb: watchdog");
    $fatal(1);
  end

endmodule
