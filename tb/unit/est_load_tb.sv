// Estimate bank load
module est_load_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CARRIERS = 3;
  localparam int SYMBOL_WORDS = CARRIERS * 546;
  localparam int SLOT_WORDS = 2 * SYMBOL_WORDS;
  localparam int CHECKS = 200;

  logic         clk;
  logic         rst_n;
  logic         scan_en;

  // estimate stream
  logic         s_est_tvalid;
  logic         s_est_tready;
  logic [127:0] s_est_tdata;
  logic [3:0]   s_est_tuser;
  logic         s_est_tlast;

  // slot outputs
  logic [1:0]   slot_carriers;
  logic [1:0]   slot_qam;
  logic [3:0]   slot_sym1;
  logic [3:0]   slot_scale;
  logic [3:0]   slot_number;
  logic         slot_ready;
  logic         slot_dropped;
  logic [15:0]  step_a;
  logic [15:0]  step_b;
  logic [95:0]  taps;
  logic         offsets_update;
  logic         err_count;

  // crossbar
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

  estimator u_est (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_est_tvalid   (s_est_tvalid),
    .s_est_tready   (s_est_tready),
    .s_est_tdata    (s_est_tdata),
    .s_est_tuser    (s_est_tuser),
    .s_est_tlast    (s_est_tlast),
    .cfg_enable     (1'b1),
    .cfg_carriers   (2'(CARRIERS)),
    .cfg_qam        (2'd1),
    .cfg_sym1       (4'd2),
    .cfg_sym2       (4'd11),
    .cfg_scale      (4'd1),
    .slot_carriers  (slot_carriers),
    .slot_qam       (slot_qam),
    .slot_sym1      (slot_sym1),
    .slot_scale     (slot_scale),
    .slot_number    (slot_number),
    .slot_ready     (slot_ready),
    .slot_dropped   (slot_dropped),
    .step_a         (step_a),
    .step_b         (step_b),
    .taps           (taps),
    .offsets_update (offsets_update),
    .slot_release   (1'b0),
    .req_valid      (est_req_valid),
    .req_ready      (est_req_ready),
    .req_we         (est_req_we),
    .req_addr       (est_req_addr),
    .req_wdata      (est_req_wdata),
    .rsp_valid      (est_rsp_valid),
    .rsp_data       (est_rsp_data),
    .err_count      (err_count)
  );

  xbar u_xbar (.*);

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int edge_count;
  int errors = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Count the crossbar requests that the estimator places, by kind
  int writes;
  int reads;
  int held;
  int write_edge [$];

  always @(posedge clk) begin
    if (rst_n && est_req_valid && !est_req_ready) begin
      held <= held + 1;
    end
    if (rst_n && est_req_valid && est_req_ready) begin
      if (est_req_we) begin
        writes <= writes + 1;
        write_edge.push_back(edge_count);
      end else begin
        reads <= reads + 1;
      end
    end
  end

  // the slot's words and the banks' expected content
  logic [127:0] slot [SLOT_WORDS];
  logic [127:0] expected [8][256];
  int           taken [SLOT_WORDS];
  int unsigned  seed = 7;

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic logic [10:0] place(int index);
    int position = index % 546;
    int prb = 273 * (index / 546) + position / 2;
    return {3'(prb % 8), 8'(2 * (prb / 8) + position % 2)};
  endfunction

  // send one stream word from the falling edge until it is taken
  task automatic send(logic [127:0] data, logic last, output int at);
    @(negedge clk);
    s_est_tvalid = 1'b1;
    s_est_tdata = data;
    s_est_tlast = last;
    @(posedge clk);
    while (!s_est_tready) begin
      @(posedge clk);
    end
    at = edge_count;
    @(negedge clk);
    s_est_tvalid = 1'b0;
  endtask

  // send every word of the slot back to back
  task automatic send_slot();
    int index = 0;
    @(negedge clk);
    while (index < SLOT_WORDS) begin
      s_est_tvalid = 1'b1;
      s_est_tdata = slot[index];
      s_est_tlast = index == SLOT_WORDS - 1;
      @(posedge clk);
      if (s_est_tready) begin
        taken[index] = edge_count;
        index++;
      end
      @(negedge clk);
    end
    s_est_tvalid = 1'b0;
    s_est_tlast = 1'b0;
  endtask

  // check that a span of words or writes took the expected cycles
  function automatic void expect_span(string name, int cycles, int count, int expected);
    $display("  %-38s %5d cycles for %0d, %4.2f a word", name, cycles, count, real'(cycles) / count);
    if (cycles != expected) begin
      $display("FAIL %s: %0d cycles, expected %0d", name, cycles, expected);
      errors++;
    end
  endfunction

  initial begin
    int at;
    int start;
    int ready_at;
    int waited;
    int gap_low;
    int gap_high;
    logic [10:0] where;
    logic [127:0] word;
    $display("est_load_tb: estimator loading the banks through the crossbar, %0d carriers", CARRIERS);
    rst_n = 1'b0;
    scan_en = 1'b0;
    s_est_tvalid = 1'b0;
    s_est_tdata = '0;
    s_est_tuser = 4'd3;
    s_est_tlast = 1'b0;
    part_req_valid = '0;
    part_req_addr = '0;
    edge_count = 0;

    // make the slot and the banks' expected content
    for (int i = 0; i < SLOT_WORDS; i++) begin
      slot[i] = {next_random(), next_random(), next_random(), next_random()};
    end
    for (int i = 0; i < SYMBOL_WORDS; i++) begin
      where = place(i);
      word[95:0] = slot[i][95:0];
      for (int k = 0; k < 4; k++) begin
        word[96 + 8*k +: 8] = 8'(({1'b0, slot[i][96 + 8*k +: 8]} + {1'b0, slot[SYMBOL_WORDS + i][96 + 8*k +: 8]})
                                 >> 1);
      end
      expected[where[10:8]][where[7:0]] = word;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // end the discard after reset with one word
    $display("  sending the word that ends the discard after reset");
    send('0, 1'b1, at);
    writes = 0;
    reads = 0;
    held = 0;
    write_edge.delete();
    repeat (4) @(negedge clk);

    // load one slot at full stream rate
    $display("  sending %0d words, the stream always valid", SLOT_WORDS);
    start = edge_count;
    fork
      send_slot();
      begin
        waited = 0;
        while (!slot_ready && waited < 40000) begin
          @(negedge clk);
          waited++;
        end
        ready_at = edge_count;
      end
    join
    if (!slot_ready || slot_dropped) begin
      $display("FAIL slot not ready (ready %0d, dropped %0d)", slot_ready, slot_dropped);
      errors++;
    end

    // rates of the stream and the bank writes
    expect_span("first DMRS symbol, stream", taken[SYMBOL_WORDS - 1] - taken[0], SYMBOL_WORDS - 1,
                2 * (SYMBOL_WORDS - 1));
    expect_span("second DMRS symbol, stream", taken[SLOT_WORDS - 1] - taken[SYMBOL_WORDS], SYMBOL_WORDS - 1,
                6545);
    expect_span("first-symbol writes", write_edge[SYMBOL_WORDS - 1] - write_edge[0], SYMBOL_WORDS - 1,
                2 * (SYMBOL_WORDS - 1));
    expect_span("write-backs", write_edge[SLOT_WORDS - 1] - write_edge[SYMBOL_WORDS], SYMBOL_WORDS - 1, 6540);
    gap_low = 1 << 30;
    gap_high = 0;
    for (int i = 1; i < write_edge.size(); i++) begin
      gap_low = (write_edge[i] - write_edge[i - 1] < gap_low) ? write_edge[i] - write_edge[i - 1] : gap_low;
      gap_high = (write_edge[i] - write_edge[i - 1] > gap_high) ? write_edge[i] - write_edge[i - 1] : gap_high;
    end
    $display("  %0d writes and %0d reads, writes %0d to %0d cycles apart, %0d cycles with the request FIFO full",
             writes, reads, gap_low, gap_high, held);
    if (writes != SLOT_WORDS || reads != SYMBOL_WORDS || gap_low < 2) begin
      $display("FAIL %0d writes and %0d reads, expected %0d and %0d, writes at least 2 cycles apart", writes, reads,
               SLOT_WORDS, SYMBOL_WORDS);
      errors++;
    end
    $display("  second symbol's first word taken %0d cycles after the first symbol's last",
             taken[SYMBOL_WORDS] - taken[SYMBOL_WORDS - 1]);
    $display("  slot ready %0d cycles after its first word was offered, %0d after its last was taken", ready_at - start,
             ready_at - taken[SLOT_WORDS - 1]);

    // read words back through partition 0
    $display("  reading %0d words back through partition 0", CHECKS);
    for (int i = 0; i < CHECKS; i++) begin
      where = place((i * 97) % SYMBOL_WORDS);
      @(negedge clk);
      part_req_valid[0] = 1'b1;
      part_req_addr[10:0] = where;
      @(negedge clk);
      part_req_valid[0] = 1'b0;
      waited = 0;
      while (!part_rsp_valid[0] && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      if (!part_rsp_valid[0] || part_rsp_data[127:0] !== expected[where[10:8]][where[7:0]]) begin
        $display("FAIL bank %0d word %0d: read %h, expected %h", where[10:8], where[7:0], part_rsp_data[127:0],
                 expected[where[10:8]][where[7:0]]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS est_load_tb");
      $finish;
    end else begin
      $display("FAIL est_load_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // end a hung test
  initial begin
    #200us;
    $display("FAIL est_load_tb: watchdog");
    $fatal(1);
  end

endmodule
