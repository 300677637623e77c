// AXI4-Lite master
module tb_axil_master (
  input  logic        clk,
  input  logic        axil_clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 256;

  int axil_edges = 0;
  int response_delay = 0;
  int address_edge = -1;
  int read_edge = -1;
  int handshakes = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge axil_clk) begin
    axil_edges <= axil_edges + 1;
  end

  // Change the master's signals half a clk period after an axil_clk rising edge, clear of both clocks' edges.
  task automatic drive_point();
    @(posedge axil_clk);
    @(negedge clk);
  endtask

  // Write with the data channel lead cycles after the address channel (negative: the data channel first).
  task automatic write_ordered(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int lead,
                               output logic [1:0] resp);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int address_wait = (lead < 0) ? -lead : 0;
    int data_wait = (lead > 0) ? lead : 0;
    int waited = 0;
    drive_point();
    while (!(address_done && data_done)) begin
      if (!address_done && address_wait == 0) begin
        awaddr = addr;
        awvalid = 1'b1;
      end
      if (!data_done && data_wait == 0) begin
        wdata = data;
        wstrb = strb;
        wvalid = 1'b1;
      end
      @(posedge axil_clk);
      if (bvalid) begin
        tb_pkg::fail($sformatf("AXI write to 0x%03h: bvalid before the block had both address and data", addr));
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
        address_edge = axil_edges;
        handshakes++;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
        handshakes++;
      end
      if (address_done && data_wait > 0) begin
        data_wait--;
      end
      if (data_done && address_wait > 0) begin
        address_wait--;
      end
      @(negedge clk);
      awvalid = awvalid && !address_done;
      wvalid = wvalid && !data_done;
      waited++;
      if (waited > TIMEOUT) begin
        tb_pkg::fail($sformatf("AXI write to 0x%03h: no %s handshake in %0d cycles", addr,
                               address_done ? "data" : "address", TIMEOUT));
      end
    end
    wait_response(1'b1, addr);
    resp = bresp;
    handshakes++;
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    write_ordered(addr, data, strb, 0, resp);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    drive_point();
    araddr = addr;
    arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      waited++;
      if (waited > TIMEOUT) begin
        tb_pkg::fail($sformatf("AXI read of 0x%03h: no address handshake in %0d cycles", addr, TIMEOUT));
      end
    end while (!arready);
    read_edge = axil_edges;
    handshakes++;
    @(negedge clk);
    arvalid = 1'b0;
    wait_response(1'b0, addr);
    data = rdata;
    resp = rresp;
    handshakes++;
    @(negedge clk);
    rready = 1'b0;
  endtask

  // Raise bready or rready after response_delay cycles and return at the rising edge that takes the response.
  task automatic wait_response(input bit write_channel, input logic [11:0] addr);
    int waited = 0;
    int delay = response_delay;
    forever begin
      if (delay == 0) begin
        if (write_channel) begin
          bready = 1'b1;
        end else begin
          rready = 1'b1;
        end
      end
      @(posedge axil_clk);
      if (write_channel ? (bvalid && bready) : (rvalid && rready)) begin
        break;
      end
      if ((write_channel ? bvalid : rvalid) && delay > 0) begin
        delay--;
      end
      waited++;
      if (waited > TIMEOUT) begin
        tb_pkg::fail($sformatf("AXI %s 0x%03h: no response in %0d cycles", write_channel ? "write to" : "read of", addr,
                               TIMEOUT));
      end
      @(negedge clk);
    end
  endtask

endmodule
