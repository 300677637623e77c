// Crossbar read latency
module xbar_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTS = 4;
  localparam int BANKS = 8;
  localparam int LATENCY = 7;
  localparam int WORD = 205;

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

  // Load the request register at edge 0 and capture the response in the test's input register at edge 7.
  logic [3:0]   request_q;
  logic [3:0]   rsp_valid_q;
  logic [511:0] rsp_data_q;
  int           edge_count;

  always @(posedge clk) begin
    part_req_valid <= request_q;
    rsp_valid_q <= part_rsp_valid;
    rsp_data_q <= part_rsp_data;
    edge_count <= edge_count + 1;
  end

  function automatic logic [127:0] pattern(int bank);
    return {4{8'(bank), 8'hA5, 16'(bank * 4099 + 17)}};
  endfunction

  int latency [BANKS][PARTS];
  int errors = 0;

  initial begin
    int start;
    int waited;
    logic [127:0] data;
    $display("xbar_latency_tb: uncontended read latency for every bank and partition");
    rst_n = 1'b0;
    scan_en = 1'b0;
    request_q = '0;
    part_req_addr = '0;
    est_req_valid = 1'b0;
    est_req_we = 1'b1;
    est_req_addr = '0;
    est_req_wdata = '0;
    rsp_valid_q = '0;
    edge_count = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // write one word of every bank from the estimator
    for (int bank = 0; bank < BANKS; bank++) begin
      est_req_valid = 1'b1;
      est_req_addr = {3'(bank), 8'(WORD)};
      est_req_wdata = pattern(bank);
      @(posedge clk);
      while (!est_req_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
    end
    est_req_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (est_rsp_valid) begin
      $display("FAIL estimator response to a write (%h)", est_rsp_data);
      errors++;
    end

    // time one read at a time
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int p = 0; p < PARTS; p++) begin
        part_req_addr[11*p +: 11] = {3'(bank), 8'(WORD)};
        request_q[p] = 1'b1;
        @(posedge clk);
        start = edge_count + 1;
        @(negedge clk);
        request_q[p] = 1'b0;
        waited = 0;
        while (!rsp_valid_q[p] && waited < 40) begin
          @(negedge clk);
          waited++;
        end
        latency[bank][p] = rsp_valid_q[p] ? edge_count - start : -1;
        data = rsp_data_q[128*p +: 128];
        if (latency[bank][p] != LATENCY) begin
          $display("FAIL bank %0d, partition %0d: %0d cycles", bank, p, latency[bank][p]);
          errors++;
        end else if (data !== pattern(bank)) begin
          $display("FAIL bank %0d, partition %0d: read %h, expected %h", bank, p, data, pattern(bank));
          errors++;
        end
        repeat (12) @(negedge clk);
        if (rsp_valid_q != '0) begin
          $display("FAIL bank %0d, partition %0d: a second response", bank, p);
          errors++;
        end
      end
    end

    // print the table
    $display("  cycles from request register (edge 0) to input register (edge 7)");
    $display("  bank  u_det0  u_det1  u_det2  u_det3");
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("  %4d  %6d  %6d  %6d  %6d", bank, latency[bank][0], latency[bank][1], latency[bank][2],
               latency[bank][3]);
    end

    if (errors == 0) begin
      $display("PASS xbar_latency_tb");
      $finish;
    end else begin
      $display("FAIL xbar_latency_tb: %0d of 32 pairs wrong", errors);
      $fatal(1);
    end
  end

  // end a hung test
  initial begin
    #100us;
    $display("FAIL xbar_latency_tb: watchdog");
    $fatal(1);
  end

endmodule
