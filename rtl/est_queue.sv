// Estimator request queue
module est_queue #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // accepted words
  input  logic         push,
  input  logic         push_read,
  input  logic [10:0]  push_addr,
  input  logic [127:0] push_data,
  // next request
  output logic         request_valid,
  output logic         request_read,
  output logic [10:0]  request_addr,
  output logic [127:0] request_data,
  input  logic         read_blocked,
  input  logic         request_taken,
  output logic         retire,
  // read responses
  input  logic         response_valid,
  input  logic [127:0] response_data,
  output logic         response_head,
  output logic [95:0]  response_second,
  output logic         response_taken,
  // occupancy
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH+1);

  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] issue;
  logic [PTR_W-1:0] answer;
  logic [PTR_W-1:0] head;
  logic [CNT_W-1:0] unissued;
  logic [CNT_W-1:0] outstanding;
  logic [CNT_W-1:0] written_back;

  logic [127:0]     entry_data [DEPTH];
  logic [10:0]      entry_addr [DEPTH];
  logic             entry_read [DEPTH];

  logic             writeback;
  logic             first;
  logic [PTR_W-1:0] select;
  logic             issue_read;
  logic             take_writeback;
  logic             take_first;
  logic [127:0]     update_data;
  logic [127:0]     answer_data;

  function automatic logic [PTR_W-1:0] next_index(input logic [PTR_W-1:0] index);
    return (index == PTR_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Reads go first, but never right behind a read. Write-backs then fill the
  // cycles between reads whatever the parity of the crossbar latency.
  assign writeback = written_back != '0;
  assign issue_read = entry_read[issue];
  assign first = (unissued != '0) && !(issue_read && read_blocked);
  assign select = first ? issue : head;
  assign request_valid = first || writeback;
  assign request_read = first && issue_read;
  assign request_addr = entry_addr[select];
  assign request_data = entry_data[select];

  assign take_first = request_taken && first;
  assign take_writeback = request_taken && !first;
  assign retire = take_writeback || (take_first && !issue_read);

  // A response belongs to the oldest read without one
  assign response_taken = response_valid && (outstanding != '0);
  assign answer_data = entry_data[answer];
  assign response_head = entry_addr[answer][0];
  assign response_second = answer_data[95:0];

  // keep h1 and average the inverse variances
  always_comb begin
    update_data[95:0] = response_data[95:0];
    for (int k = 0; k < 4; k++) begin
      update_data[96 + 8*k +: 8] = 8'(({1'b0, response_data[96 + 8*k +: 8]}
                                        + {1'b0, answer_data[96 + 8*k +: 8]}) >> 1);
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      issue <= '0;
      answer <= '0;
      head <= '0;
      count <= '0;
      unissued <= '0;
      outstanding <= '0;
      written_back <= '0;
    end else begin
      if (push) begin
        tail <= next_index(tail);
      end
      if (take_first) begin
        issue <= next_index(issue);
      end

      // A write retires when it is issued, with no reads in flight
      if (take_first && !issue_read) begin
        answer <= next_index(answer);
      end
      if (response_taken) begin
        answer <= next_index(answer);
      end
      if (retire) begin
        head <= next_index(head);
      end

      count <= count + CNT_W'(push) - CNT_W'(retire);
      unissued <= unissued + CNT_W'(push) - CNT_W'(take_first);
      outstanding <= outstanding + CNT_W'(take_first && issue_read) - CNT_W'(response_taken);
      written_back <= written_back + CNT_W'(response_taken) - CNT_W'(take_writeback);
    end
  end

  // check the order of requests and responses
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!response_valid || response_taken);
      assert (!(take_first && !issue_read && outstanding != '0));
      assert (!(push && count == CNT_W'(DEPTH)));
    end
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         entry_clk;
    logic         push_here;
    logic         update_here;
    logic [127:0] data;
    logic [10:0]  addr;
    logic         read;

    assign push_here = push && (tail == PTR_W'(k));
    assign update_here = response_taken && (answer == PTR_W'(k));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push_here || update_here),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        data <= push_data;
        addr <= push_addr;
        read <= push_read;
      end else begin
        data <= update_data;
      end
    end

    assign entry_data[k] = data;
    assign entry_addr[k] = addr;
    assign entry_read[k] = read;
  end

endmodule
