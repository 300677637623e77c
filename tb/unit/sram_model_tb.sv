// Memory model test
module sram_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] wide_rdata;
  logic [31:0]  narrow_rdata;
  int           errors = 0;

  fakeram_256x128 u_wide (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (wide_rdata)
  );

  fakeram7_256x32 u_narrow (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[31:0]),
    .rd_out  (narrow_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Drive each access at the falling edge, so the macros take it at the next rising edge.
  task automatic access(input logic enable, input logic write, input logic [7:0] where, input logic [127:0] value);
    ce = enable;
    we = write;
    addr = where;
    wdata = value;
    @(negedge clk);
  endtask

  // compare both read ports after the access
  task automatic expect_read(input string what, input logic [127:0] value);
    if (wide_rdata !== value || narrow_rdata !== value[31:0]) begin
      $display("FAIL %s: read %h / %h, expected %h / %h", what, wide_rdata, narrow_rdata, value, value[31:0]);
      errors++;
    end else begin
      $display("  ok  %s", what);
    end
  endtask

  // read data after an idle cycle must not be the old word
  task automatic expect_unknown(input string what, input logic [127:0] held);
    if ((!$isunknown(wide_rdata) && wide_rdata == held) || (!$isunknown(narrow_rdata) && narrow_rdata == held[31:0])) begin
      $display("FAIL %s: read data still shows %h / %h", what, wide_rdata, narrow_rdata);
      errors++;
    end else begin
      $display("  ok  %s (%h / %h)", what, wide_rdata, narrow_rdata);
    end
  endtask

  localparam logic [127:0] FIRST = 128'h0f0f_5555_00ff_3c3c_a5a5_0000_ffff_1234;
  localparam logic [127:0] SECOND = ~FIRST;
  localparam logic [127:0] OTHER = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;

  initial begin
    $display("sram_model_tb: fakeram_256x128 and fakeram7_256x32");
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    @(negedge clk);

    // write one address twice, then a neighbour
    access(1'b1, 1'b1, 8'd17, FIRST);
    access(1'b1, 1'b1, 8'd17, SECOND);
    expect_read("write cycle shows the old word", FIRST);
    access(1'b1, 1'b1, 8'd18, OTHER);
    access(1'b1, 1'b0, 8'd17, '0);
    expect_read("second write replaces the first", SECOND);
    access(1'b1, 1'b0, 8'd18, '0);
    expect_read("neighbour keeps its word", OTHER);

    // rewrite with fewer ones
    access(1'b1, 1'b1, 8'd255, '1);
    access(1'b1, 1'b1, 8'd255, OTHER);
    access(1'b1, 1'b0, 8'd255, '0);
    expect_read("rewrite clears bits", OTHER);

    // idle cycles lose the read data
    access(1'b0, 1'b0, 8'd255, '0);
    expect_unknown("read data after ce_in low", OTHER);
    access(1'b1, 1'b0, 8'd17, '0);
    expect_read("read after idle", SECOND);
    access(1'b0, 1'b1, 8'd17, FIRST);
    expect_unknown("read data after a write with ce_in low", SECOND);
    access(1'b1, 1'b0, 8'd17, '0);
    expect_read("write with ce_in low is ignored", SECOND);

    if (errors == 0) begin
      $display("PASS sram_model_tb");
      $finish;
    end else begin
      $display("FAIL sram_model_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
