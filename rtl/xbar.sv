// Estimate crossbar
module xbar
  import pusch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   part_req_valid,
  input  logic [43:0]  part_req_addr,
  output logic [3:0]   part_rsp_valid,
  output logic [511:0] part_rsp_data,
  input  logic         est_req_valid,
  output logic         est_req_ready,
  input  logic         est_req_we,
  input  logic [10:0]  est_req_addr,
  input  logic [127:0] est_req_wdata,
  output logic         est_rsp_valid,
  output logic [127:0] est_rsp_data
);

  localparam int EST = REQUESTERS - 1;

  typedef struct packed {
    logic         write;
    logic [7:0]   word;
    logic [127:0] data;
  } est_entry_t;

  typedef struct packed {
    logic         write;
    logic [7:0]   word;
  } est_second_t;

  // request FIFOs
  est_entry_t                        est_push;
  est_entry_t                        est_head;
  est_second_t                       est_second;
  logic                              est_live;
  logic                              est_push_valid;
  logic [REQUESTERS-1:0]             full;
  logic [REQUESTERS-1:0]             taken;

  // offers, by requester and by bank
  logic [REQUESTERS-1:0][BANKS-1:0]  push_target;
  logic [REQUESTERS-1:0][BANKS-1:0]  head_target;
  logic [REQUESTERS-1:0][BANKS-1:0]  second_target;
  logic [BANKS-1:0]                  est_second_target;
  logic [REQUESTERS-1:0][7:0]        head_word;
  logic [REQUESTERS-1:0][7:0]        second_word;
  logic [BANKS-1:0][REQUESTERS-1:0]  head_request;
  logic [BANKS-1:0][REQUESTERS-1:0]  second_request;

  // bank results and returns
  logic [BANKS-1:0][REQUESTERS-1:0]  grant;
  logic [BANKS-1:0][REQUESTERS-1:0]  read_tag;
  logic [BANKS-1:0][127:0]           read_data;
  logic [REQUESTERS-1:0][BANKS-1:0]  bank_valid;
  logic [REQUESTERS-1:0]             select_valid;
  logic [REQUESTERS-1:0][127:0]      select_data;

  // decode the bank numbers
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    assign push_target[p] = BANKS'(1) << part_req_addr[EST_ADDR_W*p+8 +: 3];
  end

  assign push_target[EST] = BANKS'(1) << est_req_addr[10:8];

  // hold the estimator off until the reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_live <= 1'b0;
    end else begin
      est_live <= 1'b1;
    end
  end

  // estimator requests
  assign est_req_ready = est_live & ~full[EST];
  assign est_push_valid = est_req_valid & est_req_ready;
  assign est_push.write = est_req_we;
  assign est_push.word = est_req_addr[7:0];
  assign est_push.data = est_req_wdata;
  assign head_word[EST] = est_head.word;
  assign second_word[EST] = est_second.word;

  // A write behind the head waits until it is the head itself.
  assign second_target[EST] = est_second_target & {BANKS{~est_second.write}};

  // regroup by bank, collect grants and read tags
  always_comb begin
    taken = '0;
    for (int k = 0; k < BANKS; k++) begin
      taken = taken | grant[k];
      for (int r = 0; r < REQUESTERS; r++) begin
        head_request[k][r] = head_target[r][k];
        second_request[k][r] = second_target[r][k];
        bank_valid[r][k] = read_tag[k][r];
      end
    end
  end

`ifndef SYNTHESIS
  // Check the partitions' credit counters from the first edge after a reset
  // has acted: a request into a full port FIFO would be lost
  logic reset_acted = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (!(part_req_valid[p] && full[p] && !taken[p]))
          else $error("xbar: partition %0d request into a full port FIFO", p);
      end
    end
  end
`endif

  // partition 0 port
  xbar_port u_port0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (part_req_valid[0]),
    .push_target   (push_target[0]),
    .push_data     (part_req_addr[7:0]),
    .pop           (taken[0]),
    .full          (full[0]),
    .head_target   (head_target[0]),
    .head          (head_word[0]),
    .second_target (second_target[0]),
    .second        (second_word[0]),
    .select_valid  (select_valid[0]),
    .select_data   (select_data[0]),
    .rsp_valid     (part_rsp_valid[0]),
    .rsp_data      (part_rsp_data[127:0])
  );

  // partition 1 port
  xbar_port u_port1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (part_req_valid[1]),
    .push_target   (push_target[1]),
    .push_data     (part_req_addr[18:11]),
    .pop           (taken[1]),
    .full          (full[1]),
    .head_target   (head_target[1]),
    .head          (head_word[1]),
    .second_target (second_target[1]),
    .second        (second_word[1]),
    .select_valid  (select_valid[1]),
    .select_data   (select_data[1]),
    .rsp_valid     (part_rsp_valid[1]),
    .rsp_data      (part_rsp_data[255:128])
  );

  // partition 2 port
  xbar_port u_port2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (part_req_valid[2]),
    .push_target   (push_target[2]),
    .push_data     (part_req_addr[29:22]),
    .pop           (taken[2]),
    .full          (full[2]),
    .head_target   (head_target[2]),
    .head          (head_word[2]),
    .second_target (second_target[2]),
    .second        (second_word[2]),
    .select_valid  (select_valid[2]),
    .select_data   (select_data[2]),
    .rsp_valid     (part_rsp_valid[2]),
    .rsp_data      (part_rsp_data[383:256])
  );

  // partition 3 port
  xbar_port u_port3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (part_req_valid[3]),
    .push_target   (push_target[3]),
    .push_data     (part_req_addr[40:33]),
    .pop           (taken[3]),
    .full          (full[3]),
    .head_target   (head_target[3]),
    .head          (head_word[3]),
    .second_target (second_target[3]),
    .second        (second_word[3]),
    .select_valid  (select_valid[3]),
    .select_data   (select_data[3]),
    .rsp_valid     (part_rsp_valid[3]),
    .rsp_data      (part_rsp_data[511:384])
  );

  // estimator port
  xbar_port #(
    .WIDTH         ($bits(est_entry_t)),
    .SECOND_WIDTH  ($bits(est_second_t))
  ) u_port4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (est_push_valid),
    .push_target   (push_target[EST]),
    .push_data     (est_push),
    .pop           (taken[EST]),
    .full          (full[EST]),
    .head_target   (head_target[EST]),
    .head          (est_head),
    .second_target (est_second_target),
    .second        (est_second),
    .select_valid  (select_valid[EST]),
    .select_data   (select_data[EST]),
    .rsp_valid     (est_rsp_valid),
    .rsp_data      (est_rsp_data)
  );

  // bank 0
  xbar_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_request   (head_request[0]),
    .second_request (second_request[0]),
    .head_word      (head_word),
    .second_word    (second_word),
    .est_write      (est_head.write),
    .est_data       (est_head.data),
    .grant          (grant[0]),
    .read_tag       (read_tag[0]),
    .read_data      (read_data[0])
  );

  // bank 1
  xbar_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_request   (head_request[1]),
    .second_request (second_request[1]),
    .head_word      (head_word),
    .second_word    (second_word),
    .est_write      (est_head.write),
    .est_data       (est_head.data),
    .grant          (grant[1]),
    .read_tag       (read_tag[1]),
    .read_data      (read_data[1])
  );

  // bank 2
  xbar_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_request   (head_request[2]),
    .second_request (second_request[2]),
    .head_word      (head_word),
    .second_word    (second_word),
    .est_write      (est_head.write),
    .est_data       (est_head.data),
    .grant          (grant[2]),
    .read_tag       (read_tag[2]),
    .read_data      (read_data[2])
  );

  // bank 3
  xbar_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_request   (head_request[3]),
    .second_request (second_request[3]),
    .head_word      (head_word),
    .second_word    (second_word),
    .est_write      (est_head.write),
    .est_data       (est_head.data),
    .grant          (grant[3]),
    .read_tag       (read_tag[3]),
    .read_data      (read_data[3])
  );

  // bank 4
  xbar_bank u_bank4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_request   (head_request[4]),
    .second_request (second_request[4]),
    .head_word      (head_word),
    .second_word    (second_word),
    .est_write      (est_head.write),
    .est_data       (est_head.data),
    .grant          (grant[4]),
    .read_tag       (read_tag[4]),
    .read_data      (read_data[4])
  );

  // bank 5
  xbar_bank u_bank5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_request   (head_request[5]),
    .second_request (second_request[5]),
    .head_word      (head_word),
    .second_word    (second_word),
    .est_write      (est_head.write),
    .est_data       (est_head.data),
    .grant          (grant[5]),
    .read_tag       (read_tag[5]),
    .read_data      (read_data[5])
  );

  // bank 6
  xbar_bank u_bank6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_request   (head_request[6]),
    .second_request (second_request[6]),
    .head_word      (head_word),
    .second_word    (second_word),
    .est_write      (est_head.write),
    .est_data       (est_head.data),
    .grant          (grant[6]),
    .read_tag       (read_tag[6]),
    .read_data      (read_data[6])
  );

  // bank 7
  xbar_bank u_bank7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_request   (head_request[7]),
    .second_request (second_request[7]),
    .head_word      (head_word),
    .second_word    (second_word),
    .est_write      (est_head.write),
    .est_data       (est_head.data),
    .grant          (grant[7]),
    .read_tag       (read_tag[7]),
    .read_data      (read_data[7])
  );

  // return select, partition 0
  xbar_select u_select0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_valid[0]),
    .bank_data    (read_data),
    .select_valid (select_valid[0]),
    .select_data  (select_data[0])
  );

  // return select, partition 1
  xbar_select u_select1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_valid[1]),
    .bank_data    (read_data),
    .select_valid (select_valid[1]),
    .select_data  (select_data[1])
  );

  // return select, partition 2
  xbar_select u_select2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_valid[2]),
    .bank_data    (read_data),
    .select_valid (select_valid[2]),
    .select_data  (select_data[2])
  );

  // return select, partition 3
  xbar_select u_select3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_valid[3]),
    .bank_data    (read_data),
    .select_valid (select_valid[3]),
    .select_data  (select_data[3])
  );

  // return select, estimator
  xbar_select u_select4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_valid[EST]),
    .bank_data    (read_data),
    .select_valid (select_valid[EST]),
    .select_data  (select_data[EST])
  );

endmodule
