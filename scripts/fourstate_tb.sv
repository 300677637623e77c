// Four-state control check of the top
module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CARRIERS = 1;
  localparam int SYMBOL = 5;
  localparam int RES = 3276;
  localparam int EST_WORDS = 2 * CARRIERS * 546;
  localparam int TIMEOUT = 200000;

  logic         clk;
  logic         rst_n;
  logic         axil_clk;
  logic         axil_rst_n;
  logic         s_smp_tvalid;
  logic         s_smp_tready;
  logic [95:0]  s_smp_tdata;
  logic [31:0]  s_smp_tuser;
  logic         s_smp_tlast;
  logic         s_est_tvalid;
  logic         s_est_tready;
  logic [127:0] s_est_tdata;
  logic [3:0]   s_est_tuser;
  logic         s_est_tlast;
  logic         m_sym_tvalid;
  logic         m_sym_tready;
  logic [63:0]  m_sym_tdata;
  logic [1:0]   m_sym_tid;
  logic         m_sym_tlast;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  pusch dut (.*);

  // clocks, axil_clk rising with every other clk edge
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    axil_clk = 1'b0;
    forever #1 axil_clk = ~axil_clk;
  end

  // Check the control outputs at every edge once the resets have acted
  bit core_checked;
  bit axil_checked;
  int unknown_edges;
  int symbols;
  int unknown_words;
  int beats;
  bit finished;

  int unknown_count [string];
  realtime unknown_last [string];

  function automatic void unknown(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      unknown_edges++;
      unknown_count[name] = unknown_count.exists(name) ? unknown_count[name] + 1 : 1;
      unknown_last[name] = $realtime;
      if (unknown_edges <= 20) begin
        $error("fourstate: %s is %b at %0t", name, value, $time);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (core_checked) begin
      unknown("s_smp_tready", 4'(s_smp_tready));
      unknown("s_est_tready", 4'(s_est_tready));
      unknown("m_sym_tvalid", 4'(m_sym_tvalid));
      unknown("m_sym_tlast", 4'(m_sym_tlast));
      unknown("partition in_valid", 4'(dut.bus_valid));
      unknown("partition in_ready", dut.part_in_ready);
      unknown("partition est_req_valid", dut.part_req_valid);
      unknown("partition est_rsp_valid", dut.part_rsp_valid);
      unknown("partition out_valid", dut.part_out_valid);
      unknown("partition out_last", dut.part_out_last);
      unknown("partition out_ready", dut.part_out_ready);
      unknown("scan_out", 4'(^scan_out));
      if (m_sym_tvalid === 1'b1 && m_sym_tready === 1'b1) begin
        unknown("m_sym_tid", 4'(m_sym_tid));
        symbols <= symbols + 1;
        unknown_words <= unknown_words + int'($isunknown(m_sym_tdata));
      end
    end
  end

  always @(posedge axil_clk) begin
    if (axil_checked) begin
      unknown("s_axil_awready", 4'(s_axil_awready));
      unknown("s_axil_wready", 4'(s_axil_wready));
      unknown("s_axil_bvalid", 4'(s_axil_bvalid));
      unknown("s_axil_bresp", 4'(s_axil_bresp));
      unknown("s_axil_arready", 4'(s_axil_arready));
      unknown("s_axil_rvalid", 4'(s_axil_rvalid));
      unknown("s_axil_rresp", 4'(s_axil_rresp));
    end
  end

  // End a run that hangs
  initial begin
    #(TIMEOUT * 1ns);
    $error("fourstate: no end after %0d ns, with %0d sample beats in and %0d soft symbols out", TIMEOUT, beats, symbols);
    $finish;
  end

  // Hold the sink's ready low one cycle in four
  always @(negedge clk) begin
    m_sym_tready <= ($urandom % 4) != 0;
  end

  // Access one register at a time; a channel's transfer happens at the
  // rising edge that finds its valid and ready high
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    bit address_taken;
    bit data_taken;
    bit answered;
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    do begin
      @(posedge axil_clk);
      address_taken |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken |= s_axil_wvalid && s_axil_wready === 1'b1;
      answered = s_axil_bvalid === 1'b1;
      #0.1;
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
    end while (!answered);
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    bit address_taken;
    bit answered;
    @(negedge axil_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    address_taken = 1'b0;
    do begin
      @(posedge axil_clk);
      address_taken |= s_axil_arvalid && s_axil_arready === 1'b1;
      answered = s_axil_rvalid === 1'b1;
      value = s_axil_rdata;
      response = s_axil_rresp;
      #0.1;
      s_axil_arvalid = !address_taken;
    end while (!answered);
    s_axil_rready = 1'b0;
  endtask

  // Send one estimate word and wait for its transfer
  task automatic send_estimate(input bit last);
    @(negedge clk);
    s_est_tvalid = 1'b1;
    s_est_tuser = 4'd0;
    s_est_tlast = last;
    for (int k = 0; k < 4; k++) begin
      s_est_tdata[24*k +: 24] = 24'($urandom);
      s_est_tdata[96 + 8*k +: 8] = 8'(1 + $urandom % 255);
    end
    do begin
      @(posedge clk);
    end while (s_est_tready !== 1'b1);
    #0.1;
    s_est_tvalid = 1'b0;
    s_est_tlast = 1'b0;
  endtask

  // one symbol of the slot's samples, two beats an RE
  task automatic send_samples();
    for (int re = 0; re < RES * CARRIERS; re++) begin
      for (int beat = 0; beat < 2; beat++) begin
        @(negedge clk);
        s_smp_tvalid = 1'b1;
        s_smp_tdata = {$urandom, $urandom, $urandom};
        s_smp_tuser = '0;
        s_smp_tuser[3:0] = 4'(SYMBOL);
        s_smp_tuser[5:4] = 2'(re / RES);
        s_smp_tuser[17:6] = 12'(re % RES);
        s_smp_tuser[18] = 1'(beat);
        s_smp_tuser[19] = re == 0 && beat == 0;
        s_smp_tlast = re == RES * CARRIERS - 1 && beat == 1;
        do begin
          @(posedge clk);
        end while (s_smp_tready !== 1'b1);
        beats++;
      end
    end
    @(negedge clk);
    s_smp_tvalid = 1'b0;
    s_smp_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  response;

    // Drive every input from the start
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_smp_tvalid = 1'b0;
    s_smp_tdata = '0;
    s_smp_tuser = '0;
    s_smp_tlast = 1'b0;
    s_est_tvalid = 1'b0;
    s_est_tdata = '0;
    s_est_tuser = '0;
    s_est_tlast = 1'b0;
    m_sym_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Start checking once each reset has passed its pipeline
    $display("fourstate: resets asserted");
    repeat (4) @(posedge clk);
    #0.1 core_checked = 1'b1;
    @(posedge axil_clk);
    @(posedge axil_clk);
    #0.1 axil_checked = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Configure one carrier and enable
    $display("fourstate: configuring over AXI4-Lite");
    write_register(12'h004, CARRIERS);
    write_register(12'h008, 32'h1);
    write_register(12'h000, 32'h1);
    read_register(12'h0F0, value, response);
    if (response !== 2'b10) begin
      $error("fourstate: unmapped read answered %b, not SLVERR", response);
    end

    // End the discard that follows a core reset with a lone last word, then
    // send a slot: its estimates and one symbol of samples
    send_estimate(1'b1);
    $display("fourstate: sending %0d estimate words", EST_WORDS);
    for (int word = 0; word < EST_WORDS; word++) begin
      send_estimate(word == EST_WORDS - 1);
    end
    $display("fourstate: sending symbol %0d, %0d REs", SYMBOL, RES * CARRIERS);
    send_samples();
    wait (symbols == RES * CARRIERS);
    repeat (64) @(negedge clk);
    read_register(12'h02C, value, response);

    $display("fourstate: SYMBOLS reads %0d", value);
    finished = 1'b1;
    $finish;
  end

  // Sum up the run, however it ends
  final begin
    $display("fourstate: %0d sample beats in, %0d soft symbols out, %0d of them with unknown data bits", beats,
             symbols, unknown_words);
    foreach (unknown_count[name]) begin
      $display("fourstate: %s unknown at %0d edges, the last at %0t", name, unknown_count[name], unknown_last[name]);
    end
    if (finished && unknown_edges == 0) begin
      $display("PASS fourstate: no control output unknown after reset");
    end else begin
      $display("FAIL fourstate: %0d unknown control values%s", unknown_edges, finished ? "" : ", and the run did not end");
    end
  end

endmodule
