// FIFO and credit assertions
module fifo_assertions_tb;

  import pusch_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTS = 4;
  localparam int CREDITS = 4;
  localparam int PREFETCH_DEPTH = 5;
  localparam int PORT_DEPTH = 4;
  localparam int READS = 48;
  localparam int BROKEN_PART = 2;

  logic         clk;
  logic         rst_n;
  logic         scan_en;

  // estimate prefetch
  logic         prefetch_push;
  logic [127:0] prefetch_data;
  logic         prefetch_pop;
  logic         prefetch_head_valid;
  logic [127:0] prefetch_head;

  // crossbar port alone
  logic             port_push;
  logic [BANKS-1:0] port_target;
  logic [7:0]       port_data;
  logic             port_pop;
  logic             port_full;
  logic [BANKS-1:0] port_head_target;
  logic [7:0]       port_head;
  logic [BANKS-1:0] port_second_target;
  logic [7:0]       port_second;
  logic             port_rsp_valid;
  logic [127:0]     port_rsp_data;

  // crossbar
  logic [3:0]   part_req_valid;
  logic [43:0]  part_req_addr;
  logic [3:0]   part_rsp_valid;
  logic [511:0] part_rsp_data;
  logic         est_req_ready;
  logic         est_rsp_valid;
  logic [127:0] est_rsp_data;

  est_prefetch #(
    .DEPTH (PREFETCH_DEPTH)
  ) u_prefetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (prefetch_push),
    .push_data  (prefetch_data),
    .pop        (prefetch_pop),
    .flush      (1'b0),
    .head_valid (prefetch_head_valid),
    .head       (prefetch_head)
  );

  xbar_port u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (port_push),
    .push_target   (port_target),
    .push_data     (port_data),
    .pop           (port_pop),
    .full          (port_full),
    .head_target   (port_head_target),
    .head          (port_head),
    .second_target (port_second_target),
    .second        (port_second),
    .select_valid  (1'b0),
    .select_data   ('0),
    .rsp_valid     (port_rsp_valid),
    .rsp_data      (port_rsp_data)
  );

  xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .part_req_valid (part_req_valid),
    .part_req_addr  (part_req_addr),
    .part_rsp_valid (part_rsp_valid),
    .part_rsp_data  (part_rsp_data),
    .est_req_valid  (1'b0),
    .est_req_ready  (est_req_ready),
    .est_req_we     (1'b0),
    .est_req_addr   ('0),
    .est_req_wdata  ('0),
    .est_rsp_valid  (est_rsp_valid),
    .est_rsp_data   (est_rsp_data)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  string fault;
  int    errors = 0;

  // Count the broken rules that no assertion may see before the first reset
  bit reset_seen = 1'b0;
  int early_prefetch_pops = 0;
  int early_prefetch_pushes = 0;
  int early_port_pops = 0;
  int early_requests = 0;

  always @(posedge clk) begin
    if (rst_n && !reset_seen) begin
      early_prefetch_pops += int'(prefetch_pop && !u_prefetch.valid[0]);
      early_prefetch_pushes += int'(prefetch_push && u_prefetch.valid[PREFETCH_DEPTH-1] && !prefetch_pop);
      early_port_pops += int'(port_pop && !u_port.valid[0]);
      for (int p = 0; p < PARTS; p++) begin
        early_requests += int'(part_req_valid[p] && u_xbar.full[p] && !u_xbar.taken[p]);
      end
    end
  end

  // Model the partitions' requests. Under the credit rule a credit comes back
  // with the response. While flooding, all four request every cycle, and in
  // the crossbar fault one partition ignores its credits.
  bit flooding = 1'b0;
  bit requesting = 1'b0;
  bit ignore_credits = 1'b0;
  int outstanding [PARTS];
  int issued [PARTS];
  int answered [PARTS];

  always @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!rst_n) begin
        outstanding[p] <= 0;
        answered[p] <= 0;
      end else begin
        outstanding[p] <= outstanding[p] + int'(part_req_valid[p]) - int'(part_rsp_valid[p]);
        answered[p] <= answered[p] + int'(part_rsp_valid[p]);
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (flooding) begin
        part_req_valid[p] = 1'b1;
        part_req_addr[EST_ADDR_W*p +: EST_ADDR_W] = '0;
      end else if (requesting) begin
        part_req_valid[p] = (issued[p] < READS && outstanding[p] < CREDITS) || (ignore_credits && p == BROKEN_PART);
        part_req_addr[EST_ADDR_W*p +: EST_ADDR_W] = {3'd0, 8'(issued[p])};
        issued[p] += int'(part_req_valid[p]);
      end else begin
        part_req_valid[p] = 1'b0;
        issued[p] = 0;
      end
    end
  end

  // drive the prefetch FIFO for one cycle and check its head
  logic [127:0] prefetch_expected [$];

  task automatic prefetch_cycle(bit push, bit pop);
    prefetch_push = push;
    prefetch_pop = pop;
    prefetch_data = {4{32'(prefetch_expected.size() + 32'h5a00 + $urandom_range(255) * 256)}};
    @(negedge clk);
    if (pop && prefetch_expected.size() > 0) begin
      void'(prefetch_expected.pop_front());
    end
    if (push) begin
      prefetch_expected.push_back(prefetch_data);
    end
    prefetch_push = 1'b0;
    prefetch_pop = 1'b0;
    if (prefetch_head_valid !== (prefetch_expected.size() > 0)
        || (prefetch_expected.size() > 0 && prefetch_head !== prefetch_expected[0])) begin
      $display("FAIL prefetch FIFO: head %b %h, expected %0d entries", prefetch_head_valid, prefetch_head,
               prefetch_expected.size());
      errors++;
    end
  endtask

  // drive the crossbar port's FIFO for one cycle and check its head
  logic [7:0] port_expected [$];

  task automatic port_cycle(bit push, bit pop);
    port_push = push;
    port_pop = pop;
    port_data = 8'($urandom_range(255));
    port_target = BANKS'(1) << $urandom_range(BANKS - 1);
    @(negedge clk);
    if (pop && port_expected.size() > 0) begin
      void'(port_expected.pop_front());
    end
    if (push) begin
      port_expected.push_back(port_data);
    end
    port_push = 1'b0;
    port_pop = 1'b0;
    if (port_full !== (port_expected.size() == PORT_DEPTH)
        || (port_expected.size() > 0 && port_head !== port_expected[0])) begin
      $display("FAIL port FIFO: full %b head %h, expected %0d entries", port_full, port_head, port_expected.size());
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!(fault inside {"none", "prefetch_pop_empty", "prefetch_push_full", "port_pop_empty", "xbar_request_full"}))
    begin
      $display("FAIL fifo_assertions_tb: no fault %s", fault);
      $fatal(1);
    end
    $display("fifo_assertions_tb: fault %s", fault);

    // Break every rule from the random start state, before any reset
    $display("  before the first reset: pops from empty FIFOs, pushes into full ones, requests into full ports");
    rst_n = 1'b1;
    scan_en = 1'b0;
    prefetch_push = 1'b0;
    prefetch_pop = 1'b0;
    prefetch_data = '0;
    port_push = 1'b0;
    port_pop = 1'b0;
    port_target = '0;
    port_data = '0;
    part_req_addr = '0;
    @(negedge clk);
    flooding = 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      prefetch_pop = cycle < 8;
      prefetch_push = cycle >= 8;
      port_pop = 1'b1;
      @(negedge clk);
    end
    flooding = 1'b0;
    $display("  unchecked before the reset: %0d prefetch pops, %0d prefetch pushes, %0d port pops, %0d requests",
             early_prefetch_pops, early_prefetch_pushes, early_port_pops, early_requests);
    if (early_prefetch_pops == 0 || early_prefetch_pushes == 0 || early_port_pops == 0 || early_requests == 0) begin
      $display("FAIL before the reset: a rule was never broken, so its assertion was not tried");
      errors++;
    end

    // reset every block
    prefetch_push = 1'b0;
    prefetch_pop = 1'b0;
    port_pop = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Keep every rule after the reset: fill, push and pop at full, drain
    $display("  after the reset: every FIFO filled and drained, credited reads of one bank");
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      prefetch_cycle(1'b1, 1'b0);
    end
    repeat (3) prefetch_cycle(1'b1, 1'b1);
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      prefetch_cycle(1'b0, 1'b1);
    end
    for (int i = 0; i < PORT_DEPTH; i++) begin
      port_cycle(1'b1, 1'b0);
    end
    repeat (3) port_cycle(1'b1, 1'b1);
    for (int i = 0; i < PORT_DEPTH; i++) begin
      port_cycle(1'b0, 1'b1);
    end

    // read bank 0 from all four partitions
    requesting = 1'b1;
    for (int waited = 0; waited < 1000 && answered.sum() < PARTS * READS; waited++) begin
      @(negedge clk);
    end
    requesting = 1'b0;
    repeat (20) @(negedge clk);
    for (int p = 0; p < PARTS; p++) begin
      if (answered[p] != READS) begin
        $display("FAIL partition %0d: %0d of %0d reads answered", p, answered[p], READS);
        errors++;
      end
    end

    // Break one rule after the reset: its assertion must stop the run
    case (fault)
      "prefetch_pop_empty": begin
        prefetch_cycle(1'b0, 1'b1);
      end
      "prefetch_push_full": begin
        repeat (PREFETCH_DEPTH + 1) prefetch_cycle(1'b1, 1'b0);
      end
      "port_pop_empty": begin
        port_cycle(1'b0, 1'b1);
      end
      "xbar_request_full": begin
        ignore_credits = 1'b1;
        requesting = 1'b1;
        repeat (40) @(negedge clk);
        requesting = 1'b0;
      end
      default: ;
    endcase
    repeat (10) @(negedge clk);

    if (fault != "none") begin
      $display("FAIL fifo_assertions_tb: fault %s broke its rule and no assertion stopped the run", fault);
      $fatal(1);
    end else if (errors == 0) begin
      $display("PASS fifo_assertions_tb");
      $finish;
    end else begin
      $display("FAIL fifo_assertions_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // end a hung test
  initial begin
    #100us;
    $display("FAIL fifo_assertions_tb: watchdog");
    $fatal(1);
  end

endmodule
