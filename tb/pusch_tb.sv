// Semporna-PUSCH testbench
module pusch_tb;

  import tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CARRIERS = 12'h004;
  localparam logic [11:0] QAM = 12'h008;
  localparam logic [11:0] DMRS = 12'h00C;
  localparam logic [11:0] SCALE = 12'h010;
  localparam logic [11:0] STEP_A = 12'h020;
  localparam logic [11:0] STEP_B = 12'h024;
  localparam logic [11:0] SLOTS = 12'h028;
  localparam logic [11:0] SYMBOLS = 12'h02C;
  localparam logic [11:0] ERRORS = 12'h030;
  localparam logic [11:0] CLEAR = 12'h034;
  localparam logic [11:0] STATUS = 12'h038;
  localparam logic [11:0] INFO = 12'h03C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATE_LOAD = 0;
  localparam int STATE_READY = 1;
  localparam int STATE_DETECT = 2;

  localparam int STALL_LIMIT = 20000;

  // sample stream geometry
  localparam int CARRIER_RES = 3276;
  localparam int CHUNK_RES = 252;
  localparam int CHUNKS = 13;

  // ports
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

  pusch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_smp_tvalid   (s_smp_tvalid),
    .s_smp_tready   (s_smp_tready),
    .s_smp_tdata    (s_smp_tdata),
    .s_smp_tuser    (s_smp_tuser),
    .s_smp_tlast    (s_smp_tlast),
    .s_est_tvalid   (s_est_tvalid),
    .s_est_tready   (s_est_tready),
    .s_est_tdata    (s_est_tdata),
    .s_est_tuser    (s_est_tuser),
    .s_est_tlast    (s_est_tlast),
    .m_sym_tvalid   (m_sym_tvalid),
    .m_sym_tready   (m_sym_tready),
    .m_sym_tdata    (m_sym_tdata),
    .m_sym_tid      (m_sym_tid),
    .m_sym_tlast    (m_sym_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  //
  // axil_clk rises with every other rising edge of clk, from one process so that both edges fall in one time step.
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // edge counts and reset history
  int         edge_count = 0;
  logic [7:0] core_history = '0;
  logic [7:0] axil_history = '0;
  int         core_release_edge = -1;
  int         axil_release_edge = -1;
  bit         core_checks = 1'b0;
  bit         axil_checks = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    core_history <= {core_history[6:0], rst_n};
    if (rst_n && !core_history[0]) begin
      core_release_edge <= edge_count;
    end
  end

  always @(posedge axil_clk) begin
    axil_history <= {axil_history[6:0], axil_rst_n};
    if (axil_rst_n && !axil_history[0]) begin
      axil_release_edge <= u_axil.axil_edges;
    end
  end

  // A unit's own reset is low from the second edge after the pin samples rst_n low to the second edge after the pin
  // samples it high, and its ports idle from then until the first transfer at the fourth edge after release. The
  // register block is one stage shorter, and its responses end once its registers have taken the reset.
  wire core_blocked = !core_history[2] || !core_history[3];
  wire axil_blocked = !axil_history[1] || !axil_history[2];
  wire axil_response_blocked = !axil_history[2];
  wire core_reset_near = !rst_n || core_history != '1;
  wire axil_reset_near = !axil_rst_n || axil_history != '1;

  // stimulus and checkers
  logic est_hold = 1'b0;
  logic smp_hold = 1'b0;

  tb_stream_source #(.DATA_W(128), .USER_W(4)) u_est_source (
    .clk        (clk),
    .edge_count (edge_count),
    .hold       (est_hold),
    .tvalid     (s_est_tvalid),
    .tready     (s_est_tready),
    .tdata      (s_est_tdata),
    .tuser      (s_est_tuser),
    .tlast      (s_est_tlast)
  );

  tb_stream_source #(.DATA_W(96), .USER_W(32)) u_smp_source (
    .clk        (clk),
    .edge_count (edge_count),
    .hold       (smp_hold),
    .tvalid     (s_smp_tvalid),
    .tready     (s_smp_tready),
    .tdata      (s_smp_tdata),
    .tuser      (s_smp_tuser),
    .tlast      (s_smp_tlast)
  );

  tb_scoreboard u_score (
    .clk          (clk),
    .active       (core_checks),
    .m_sym_tvalid (m_sym_tvalid),
    .m_sym_tready (m_sym_tready),
    .m_sym_tdata  (m_sym_tdata),
    .m_sym_tid    (m_sym_tid),
    .m_sym_tlast  (m_sym_tlast)
  );

  tb_axil_master u_axil (
    .clk      (clk),
    .axil_clk (axil_clk),
    .awaddr   (s_axil_awaddr),
    .awvalid  (s_axil_awvalid),
    .awready  (s_axil_awready),
    .wdata    (s_axil_wdata),
    .wstrb    (s_axil_wstrb),
    .wvalid   (s_axil_wvalid),
    .wready   (s_axil_wready),
    .bresp    (s_axil_bresp),
    .bvalid   (s_axil_bvalid),
    .bready   (s_axil_bready),
    .araddr   (s_axil_araddr),
    .arvalid  (s_axil_arvalid),
    .arready  (s_axil_arready),
    .rdata    (s_axil_rdata),
    .rresp    (s_axil_rresp),
    .rvalid   (s_axil_rvalid),
    .rready   (s_axil_rready)
  );

  tb_stream_rules #(.WIDTH(133), .NAME("s_est_")) u_est_rules (
    .clk        (clk),
    .valid      (s_est_tvalid),
    .ready      (s_est_tready),
    .payload    ({s_est_tlast, s_est_tuser, s_est_tdata}),
    .active     (core_checks),
    .blocked    (core_blocked),
    .reset_near (1'b0)
  );

  tb_stream_rules #(.WIDTH(129), .NAME("s_smp_")) u_smp_rules (
    .clk        (clk),
    .valid      (s_smp_tvalid),
    .ready      (s_smp_tready),
    .payload    ({s_smp_tlast, s_smp_tuser, s_smp_tdata}),
    .active     (core_checks),
    .blocked    (core_blocked),
    .reset_near (1'b0)
  );

  tb_stream_rules #(.WIDTH(67), .DUT_SOURCE(1'b1), .NAME("m_sym_")) u_sym_rules (
    .clk        (clk),
    .valid      (m_sym_tvalid),
    .ready      (m_sym_tready),
    .payload    ({m_sym_tlast, m_sym_tid, m_sym_tdata}),
    .active     (core_checks),
    .blocked    (core_blocked),
    .reset_near (core_reset_near)
  );

  tb_stream_rules #(.WIDTH(12), .NAME("s_axil_aw")) u_aw_rules (
    .clk        (axil_clk),
    .valid      (s_axil_awvalid),
    .ready      (s_axil_awready),
    .payload    (s_axil_awaddr),
    .active     (axil_checks),
    .blocked    (axil_blocked),
    .reset_near (1'b0)
  );

  tb_stream_rules #(.WIDTH(36), .NAME("s_axil_w")) u_w_rules (
    .clk        (axil_clk),
    .valid      (s_axil_wvalid),
    .ready      (s_axil_wready),
    .payload    ({s_axil_wstrb, s_axil_wdata}),
    .active     (axil_checks),
    .blocked    (axil_blocked),
    .reset_near (1'b0)
  );

  tb_stream_rules #(.WIDTH(2), .DUT_SOURCE(1'b1), .NAME("s_axil_b")) u_b_rules (
    .clk        (axil_clk),
    .valid      (s_axil_bvalid),
    .ready      (s_axil_bready),
    .payload    (s_axil_bresp),
    .active     (axil_checks),
    .blocked    (axil_response_blocked),
    .reset_near (axil_reset_near)
  );

  tb_stream_rules #(.WIDTH(12), .NAME("s_axil_ar")) u_ar_rules (
    .clk        (axil_clk),
    .valid      (s_axil_arvalid),
    .ready      (s_axil_arready),
    .payload    (s_axil_araddr),
    .active     (axil_checks),
    .blocked    (axil_blocked),
    .reset_near (1'b0)
  );

  tb_stream_rules #(.WIDTH(34), .DUT_SOURCE(1'b1), .NAME("s_axil_r")) u_r_rules (
    .clk        (axil_clk),
    .valid      (s_axil_rvalid),
    .ready      (s_axil_rready),
    .payload    ({s_axil_rresp, s_axil_rdata}),
    .active     (axil_checks),
    .blocked    (axil_response_blocked),
    .reset_near (axil_reset_near)
  );

  // Soft symbol sink
  //
  // The backpressure run draws a new share of ready cycles every 1,024 cycles, with stalls of up to 300 cycles. It
  // also stops the output for END_STALL cycles once RE END_STALL_RE (chunk 9) has left. That partition then holds
  // pass 2 in the last PRB of the chunk while pass 1 runs on into its next chunk, which starts the next carrier
  // symbol and so has no leading guards.
  localparam int END_STALL_RE = 9 * CHUNK_RES + 240;
  localparam int END_STALL = 500;

  bit ready_random = 1'b0;
  bit ready_pause = 1'b0;
  bit end_stalls = 1'b0;
  int ready_percent = 100;
  int stall_left = 0;

  always @(posedge clk) begin
    if (ready_random && edge_count % 1024 == 0) begin
      ready_percent = 10 + 10 * random_below(10);
    end
    if (end_stalls && m_sym_tvalid === 1'b1 && m_sym_tready === 1'b1
        && int'(m_sym_tdata[61:50]) == END_STALL_RE) begin
      stall_left = END_STALL;
    end
    if (ready_random && stall_left == 0 && chance(1) && chance(20)) begin
      stall_left = 1 + random_below(300);
    end
    if (ready_pause || stall_left > 0) begin
      m_sym_tready <= 1'b0;
      stall_left = (stall_left > 0) ? stall_left - 1 : 0;
    end else if (ready_random) begin
      m_sym_tready <= chance(ready_percent);
    end else begin
      m_sym_tready <= 1'b1;
    end
  end

  // Count soft symbols since the bench last cleared SYMBOLS.
  int symbols_counted = 0;

  always @(posedge clk) begin
    if (core_checks && m_sym_tvalid === 1'b1 && m_sym_tready === 1'b1) begin
      symbols_counted++;
    end
  end

  // Watchdog
  //
  // End the run when nothing moves on any port for STALL_LIMIT cycles, or when it outlives its cycle budget.
  int    cycle_limit = 200000;
  int    last_progress = 0;
  string phase = "start";

  always @(posedge clk) begin
    if ((s_est_tvalid && s_est_tready) || (s_smp_tvalid && s_smp_tready) || (m_sym_tvalid && m_sym_tready)
        || s_axil_awvalid || s_axil_arvalid) begin
      last_progress = edge_count;
    end
    if (edge_count - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles during %s; %s", STALL_LIMIT, phase, u_score.missing()));
    end
    if (edge_count > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles passed during %s; %s", cycle_limit, phase, u_score.missing()));
    end
  end

  // Bench steps
  string cases_folder = "tests/cases";
  string test_name = "";
  int    lanes = 0;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void step(string text);
    phase = text;
    note(text);
  endfunction

  function automatic tb_case load_case(string name);
    tb_case loaded = new(name);
    void'(loaded.load(cases_folder));
    return loaded;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    u_axil.write(addr, data, strb, resp);
    if (resp !== OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered %b, not OKAY", data, addr, resp));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_axil.read(addr, data, resp);
    if (resp !== OKAY) begin
      fail($sformatf("read of 0x%03h answered %b, not OKAY", addr, resp));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%03h returned %h", addr, data));
    end
  endtask

  task automatic expect_reg(string name, logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, data, expected));
    end
  endtask

  task automatic configure(tb_case config_case, bit carriers_zero = 1'b0);
    reg_write(CARRIERS, (carriers_zero && config_case.carriers == 1) ? 0 : config_case.carriers);
    reg_write(QAM, config_case.qam);
    reg_write(DMRS, config_case.dmrs());
    reg_write(SCALE, config_case.scale);
    reg_write(CTRL, 32'h1);
    note($sformatf("configured for %s", config_case.name));
  endtask

  function automatic void queue_estimates(tb_case from, int slot, int first = 0, int last = -1);
    int stop = (last < 0) ? from.n_est : last;
    for (int i = first; i < stop; i++) begin
      u_est_source.push(from.est_word(i, slot));
    end
  endfunction

  function automatic void queue_samples(tb_case from, int slot, int first = 0, int last = -1);
    int stop = (last < 0) ? from.n_smp : last;
    for (int i = first; i < stop; i++) begin
      u_smp_source.push(from.smp_beat(i, slot));
    end
  endfunction

  // queue a slot whose samples must be detected
  function automatic void queue_slot(tb_case from, int slot);
    if (from.dropped) begin
      fail($sformatf("case %s is a dropped slot, which gives no soft symbols", from.name));
    end
    queue_estimates(from, slot);
    queue_samples(from, slot);
    u_score.expect_slot(from, slot);
  endfunction

  task automatic wait_estimates(int count);
    while (u_est_source.sent < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_samples(int count);
    while (u_smp_source.sent < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_symbols(int count);
    while (u_score.total < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_detected();
    while (u_score.due() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_state(int state, int limit = 4000);
    logic [31:0] status;
    int waited = 0;
    do begin
      reg_read(STATUS, status);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("STATUS stays 0x%02h, never reaching state %0d", status, state));
      end
    end while (int'(status[1:0]) != state);
  endtask

  // Check the offsets and the slot state while a slot is detected: the next slot cannot become ready before release.
  task automatic check_detecting(tb_case detected, int slot, int samples_before);
    logic [31:0] status;
    wait_samples(samples_before + detected.n_smp / 4);
    expect_reg("STEP_A", STEP_A, {{16{detected.step_a[15]}}, detected.step_a});
    expect_reg("STEP_B", STEP_B, {{16{detected.step_b[15]}}, detected.step_b});
    reg_read(STATUS, status);
    if (status[1:0] != 2'(STATE_DETECT) || status[7:4] != 4'(slot)) begin
      fail($sformatf("STATUS is 0x%02h while slot %0d is detected, expected 0x%02h", status, slot, {4'(slot), 4'h2}));
    end
    note($sformatf("slot %0d: STEP_A 0x%04h, STEP_B 0x%04h, STATUS 0x%02h", slot, detected.step_a, detected.step_b,
                   status[7:0]));
  endtask

  // Send a lone sample beat that starts no slot: the core takes and discards it while it loads.
  function automatic void queue_stray_beat(int slot);
    logic [128:0] beat = '0;
    beat[96 +: 24] = {4'(slot), 1'b0, 1'b0, 12'd100, 2'd0, 4'd7};
    u_smp_source.push(beat);
  endfunction

  task automatic clear_counts();
    reg_write(CLEAR, 32'h1);
    symbols_counted = 0;
  endtask

  task automatic check_counts(int slots, logic [3:0] errors);
    logic [31:0] value;
    expect_reg("SLOTS", SLOTS, slots);
    expect_reg("SYMBOLS", SYMBOLS, symbols_counted);
    reg_read(ERRORS, value);
    if (value !== 32'(errors)) begin
      fail($sformatf("ERRORS reads 0x%0h, expected 0x%0h", value, errors));
    end
    note($sformatf("SLOTS %0d, SYMBOLS %0d, ERRORS 0x%0h", slots, symbols_counted, value));
  endtask

  // Hold rst_n low, then release it together with the held sources, which present their next beat right after.
  task automatic core_reset(int length, bit ends_slot);
    int release_at;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    if (ends_slot) begin
      u_score.cut();
    end
    rst_n = 1'b1;
    est_hold = 1'b0;
    smp_hold = 1'b0;
    @(negedge clk);
    release_at = core_release_edge;
    note($sformatf("rst_n sampled high at edge %0d", release_at));
  endtask

  task automatic axil_reset(int length);
    @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b0;
    repeat (length) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
  endtask

  // Check that a source's first beat after a core reset went at the fourth edge after rst_n was sampled high.
  task automatic check_first_beat(string port, int resume_edge);
    if (resume_edge != core_release_edge + 4) begin
      fail($sformatf("%s: the beat presented from the first cycle after reset went at edge %0d, expected %0d", port,
                     resume_edge, core_release_edge + 4));
    end
    note($sformatf("%s: first beat after reset taken at edge %0d, four edges after release", port, resume_edge));
  endtask

  // Wait for every slot due, then for stray words, and check the sources ran dry.
  task automatic drain(int slots, logic [3:0] errors);
    step("draining");
    wait_detected();
    cycles(400);
    if (u_score.due() != 0) begin
      fail(u_score.missing());
    end
    if (u_est_source.pending() != 0 || u_smp_source.pending() != 0) begin
      fail($sformatf("%0d estimate words and %0d sample beats never taken", u_est_source.pending(),
                     u_smp_source.pending()));
    end
    check_counts(slots, errors);
    wait_state(STATE_LOAD);
  endtask

  task automatic pass();
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Power-on reset of both domains and the reset values of every register. The estimator discards words up to the
  // first s_est_tlast after a core reset, so one flush word with tlast ends that, presented from the first cycle.
  task automatic start();
    logic [31:0] info;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    est_hold = 1'b1;
    repeat (8) @(negedge clk);
    core_checks = 1'b1;
    axil_checks = 1'b1;
    u_est_source.push({1'b1, 4'd0, 128'd0});
    axil_reset(2);
    core_reset(4, 1'b0);
    wait_estimates(1);
    check_first_beat("s_est_", u_est_source.resume_edge);
    u_est_source.sent = 0;
    cycles(8);
    step("reset values");
    check_reset_values();
    expect_reg("STATUS", STATUS, 32'h0);
    reg_read(INFO, info);
    lanes = int'(info[1:0]);
    // REVISION reads 0x02 in INFO[15:8]
    if (lanes < 1 || lanes > 2 || info[31:2] != {16'd0, 8'h02, 6'd0}) begin
      fail($sformatf("INFO reads 0x%08h, expected REVISION 0x02 and 1 or 2 lanes", info));
    end
    note($sformatf("INFO: %0d lanes per partition", lanes));
  endtask

  task automatic check_reset_values();
    expect_reg("CTRL", CTRL, 32'h0);
    expect_reg("CARRIERS", CARRIERS, 32'h1);
    expect_reg("QAM", QAM, 32'h1);
    expect_reg("DMRS", DMRS, 32'hB02);
    expect_reg("SCALE", SCALE, 32'h1);
    expect_reg("STEP_A", STEP_A, 32'h0);
    expect_reg("STEP_B", STEP_B, 32'h0);
    expect_reg("SLOTS", SLOTS, 32'h0);
    expect_reg("SYMBOLS", SYMBOLS, 32'h0);
    expect_reg("ERRORS", ERRORS, 32'h0);
  endtask

  // Tests

  // Sustained detection of three carriers, measured between a quarter and three quarters of the slot.
  task automatic test_workload();
    tb_case work = load_case("workload");
    int from_edge;
    int from_words;
    int from_ns;
    int to_edge;
    int to_words;
    real rate;
    cycle_limit = 150000;
    configure(work);
    step("workload: slot 1, three carriers, gapless, output always ready");
    queue_slot(work, 1);
    fork
      check_detecting(work, 1, 0);
      begin
        wait_symbols(work.n_out / 4);
        from_edge = edge_count;
        from_words = u_score.total;
        from_ns = int'($time);
        wait_symbols(work.n_out * 3 / 4);
        to_edge = edge_count;
        to_words = u_score.total;
      end
    join
    rate = 1000.0 * (to_words - from_words) / (to_edge - from_edge);
    note($sformatf("%0d soft symbols in %0d cycles, %.1f per 1,000 cycles", to_words - from_words, to_edge - from_edge,
                   rate));
    $display("FIGURE re_per_kcycle %.1f", rate);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE sustained_from_ns %0d", from_ns);
    $display("FIGURE sustained_to_ns %0d", from_ns + int'((to_edge - from_edge) * period_ns));
    drain(1, 0);
  endtask

  task automatic test_single(string name, int slot);
    tb_case single = load_case(name);
    cycle_limit = 60000;
    configure(single);
    step($sformatf("%s: slot %0d", name, slot));
    queue_slot(single, slot);
    check_detecting(single, slot, 0);
    drain(1, 0);
  endtask

  // Two slots back to back, the second configured while the first is in flight
  task automatic two_slots(tb_case first, int first_slot, tb_case second, int second_slot);
    configure(first);
    step($sformatf("slot %0d (%s) then slot %0d (%s)", first_slot, first.name, second_slot, second.name));
    queue_slot(first, first_slot);
    queue_slot(second, second_slot);
    wait_estimates(1);
    configure(second);
    check_detecting(first, first_slot, 0);
    check_detecting(second, second_slot, first.n_smp);
    drain(2, 0);
  endtask

  task automatic test_backpressure();
    cycle_limit = 200000;
    ready_random = 1'b1;
    end_stalls = 1'b1;
    two_slots(load_case("large_offset"), 3, load_case("small_offset"), 4);
  endtask

  // The second slot's samples have no random gaps. They pause before RE 217 of every chunk that has a successor in
  // its carrier symbol, until the partition that takes the next chunk has sent the whole chunk before it and the
  // paused chunk has sent nothing for STALL_QUIET cycles. The next chunk's partition then starts its estimate reads
  // from an empty ring, while the paused partition reads its trailing guard PRB, which is also among the first PRBs
  // of the next chunk. Each pause ends on a set phase of the eight-cycle schedule, counted from the release of
  // rst_n. Groups of four pauses share a phase, so that every partition takes the next chunk once at every phase.
  localparam int STALL_PAUSES = 32;
  localparam int STALL_RE = 217;
  localparam int STALL_QUIET = 100;
  localparam int STALL_SETTLE = 32;

  // Check whether chunk index (counted over the carrier symbols of the oldest slot due) has left whole.
  function automatic bit chunk_sent(int chunk);
    int latest;
    if (chunk < 0) begin
      return u_score.due() == 1;
    end
    return u_score.due() == 1 && u_score.seen_in(CHUNK_RES * chunk, CHUNK_RES, latest) == CHUNK_RES;
  endfunction

  // Check whether a chunk has sent words and then none for STALL_QUIET cycles.
  function automatic bit chunk_quiet(int chunk);
    int latest;
    if (u_score.due() != 1 || u_score.seen_in(CHUNK_RES * chunk, CHUNK_RES, latest) == 0) begin
      return 1'b0;
    end
    return u_score.cycle - latest >= STALL_QUIET;
  endfunction

  task automatic resume_pauses(int count);
    int started;
    for (int k = 0; k < count; k++) begin
      int chunk = CHUNKS * (k / (CHUNKS - 1)) + k % (CHUNKS - 1);
      while (!u_smp_source.waiting) begin
        @(negedge clk);
      end
      started = edge_count;
      while (!chunk_sent(chunk - 3) || !chunk_quiet(chunk)) begin
        cycles(16);
      end
      cycles(STALL_SETTLE);
      note($sformatf("stalls: pause %0d before RE %0d of chunk %0d held for %0d cycles", k, STALL_RE,
                     chunk % CHUNKS, edge_count - started));
      u_smp_source.resume();
      @(negedge clk);
    end
  endtask

  task automatic test_stalls();
    tb_case first = load_case("qam256");
    tb_case second = load_case("adjacent_dmrs");
    int symbol_beats = 2 * CARRIER_RES;
    int phase_offset = 0;
    void'($value$plusargs("stall_phase=%d", phase_offset));
    cycle_limit = 250000;
    if (second.n_smp / symbol_beats * (CHUNKS - 1) < STALL_PAUSES) begin
      fail($sformatf("case %s has too few chunks for %0d pauses", second.name, STALL_PAUSES));
    end
    u_est_source.set_gaps(30, 8);
    u_smp_source.set_gaps(25, 12, first.n_smp);
    u_smp_source.phase_base = core_release_edge;
    for (int k = 0; k < STALL_PAUSES; k++) begin
      int symbol = k / (CHUNKS - 1);
      int chunk = k % (CHUNKS - 1);
      u_smp_source.add_pause(first.n_smp + symbol * symbol_beats + 2 * (CHUNK_RES * chunk + STALL_RE), -1,
                             (k / 4 + phase_offset % 8 + 8) % 8);
    end
    note($sformatf("stalls: %0d pauses in the samples of the second slot, phase offset %0d", STALL_PAUSES,
                   phase_offset));
    fork
      resume_pauses(STALL_PAUSES);
    join_none
    two_slots(first, 15, second, 0);
  endtask

  task automatic test_offsets();
    cycle_limit = 100000;
    two_slots(load_case("small_offset"), 7, load_case("large_offset"), 8);
  endtask

  task automatic test_qam();
    cycle_limit = 100000;
    two_slots(load_case("qam256"), 9, load_case("qpsk2"), 10);
  endtask

  // Core reset in the second DMRS symbol: the rest of the slot is discarded, the next slot is detected.
  task automatic test_reset_est();
    tb_case first = load_case("small_offset");
    tb_case second = load_case("qam256");
    int cut = first.n_est * 3 / 4 + 1;
    cycle_limit = 80000;
    configure(first);
    step($sformatf("reset_est: slot 1 (%s) up to estimate word %0d", first.name, cut));
    queue_estimates(first, 1, 0, cut);
    queue_samples(first, 1);
    queue_samples(second, 2);
    wait_estimates(1);
    configure(second);
    wait_estimates(cut);
    est_hold = 1'b1;
    cycles(4);
    step("reset_est: rst_n low for 6 cycles");
    queue_estimates(first, 1, cut);
    queue_estimates(second, 2);
    core_reset(6, 1'b0);
    u_score.expect_slot(second, 2);
    wait_estimates(cut + 1);
    check_first_beat("s_est_", u_est_source.resume_edge);
    step("reset_est: slot 2 after the reset");
    check_detecting(second, 2, first.n_smp);
    drain(1, 3'b100);
  endtask

  // Core reset in the middle of a chunk: the slot in flight ends, the next slot's estimates are discarded as the
  // first words after reset, and the slot after that is detected.
  task automatic test_reset_smp();
    tb_case first = load_case("small_offset");
    tb_case later = load_case("qam256");
    int cut = first.n_smp / 2 + 1001;
    cycle_limit = 100000;
    configure(first);
    step($sformatf("reset_smp: slot 5 (%s) up to sample beat %0d", first.name, cut));
    queue_estimates(first, 5);
    queue_estimates(later, 6);
    queue_estimates(later, 7);
    queue_samples(first, 5, 0, cut);
    u_score.expect_slot(first, 5);
    wait_estimates(1);
    configure(later);
    wait_samples(cut);
    smp_hold = 1'b1;
    cycles(4);
    step("reset_smp: rst_n low for 6 cycles");
    queue_samples(first, 5, cut);
    queue_samples(later, 6);
    queue_samples(later, 7);
    u_score.expect_slot(later, 7);
    core_reset(6, 1'b1);
    wait_samples(cut + 1);
    check_first_beat("s_smp_", u_smp_source.resume_edge);
    step("reset_smp: slot 7 after the reset");
    check_detecting(later, 7, first.n_smp + later.n_smp);
    drain(1, 3'b100);
  endtask

  // Register reset alone while a slot is detected: the registers return to reset values, the slot keeps its own
  // configuration, and an access from the first cycle after the reset is answered.
  task automatic test_reset_axil();
    tb_case first = load_case("qam256");
    tb_case flight = load_case("qpsk2");
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] status;
    cycle_limit = 100000;
    configure(first);
    step("reset_axil: slot 11 before the reset");
    queue_slot(first, 11);
    drain(1, 0);
    queue_stray_beat(11);
    cycles(40);
    check_counts(1, 3'b100);

    configure(flight);
    step("reset_axil: slot 12 in flight");
    queue_slot(flight, 12);
    wait_symbols(first.n_out + flight.n_out / 3);
    ready_pause = 1'b1;
    cycles(40);
    step("reset_axil: axil_rst_n low for 4 cycles, then a read from the first cycle");
    axil_reset(4);
    symbols_counted = 0;
    u_axil.read(CTRL, data, resp);
    if (resp !== OKAY || data !== 32'h0) begin
      fail($sformatf("first read after the register reset: CTRL 0x%08h, response %b", data, resp));
    end
    note($sformatf("first read after the register reset taken at axil_clk edge %0d, release at %0d",
                   u_axil.read_edge, axil_release_edge));
    check_reset_values();
    reg_read(STATUS, status);
    if (status[1:0] != 2'(STATE_DETECT) || status[7:4] != 4'd12) begin
      fail($sformatf("STATUS is 0x%02h after the register reset, expected slot 12 in detection", status));
    end
    ready_pause = 1'b0;

    wait_symbols(first.n_out + flight.n_out * 2 / 3);
    ready_pause = 1'b1;
    cycles(40);
    step("reset_axil: a second reset, then a write from the first cycle");
    axil_reset(4);
    symbols_counted = 0;
    u_axil.write(CTRL, 32'h1, 4'hF, resp);
    if (resp !== OKAY) begin
      fail($sformatf("first write after the register reset answered %b", resp));
    end
    note($sformatf("first write after the register reset taken at axil_clk edge %0d, release at %0d",
                   u_axil.address_edge, axil_release_edge));
    expect_reg("CTRL", CTRL, 32'h1);
    expect_reg("SLOTS", SLOTS, 32'h0);
    expect_reg("ERRORS", ERRORS, 32'h0);
    ready_pause = 1'b0;
    drain(1, 0);
  endtask

  task automatic expect_response(string what, logic [1:0] resp, logic [1:0] expected);
    if (resp !== expected) begin
      fail($sformatf("%s answered %b, expected %b", what, resp, expected));
    end
  endtask

  // Register access rules, then one slot with CARRIERS 0, the enable, the flags and the counters.
  task automatic test_registers();
    tb_case brief = load_case("qam256");
    logic [11:0] rw_addr [5] = '{CTRL, CARRIERS, QAM, DMRS, SCALE};
    logic [31:0] rw_mask [5] = '{32'h1, 32'h3, 32'h3, 32'hF0F, 32'hF};
    logic [11:0] ro_addr [6] = '{STEP_A, STEP_B, SLOTS, SYMBOLS, STATUS, INFO};
    logic [11:0] unmapped [7] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [1:0] resp;
    logic [31:0] data;
    int bad = brief.n_smp / 2 + 1;
    cycle_limit = 60000;

    // fields of the rw registers
    step("registers: fields, strobes and read-only registers");
    foreach (rw_addr[i]) begin
      reg_write(rw_addr[i], 32'hFFFF_FFFF);
      expect_reg("rw register", rw_addr[i], rw_mask[i]);
      reg_write(rw_addr[i], 32'h0);
      expect_reg("rw register", rw_addr[i], 32'h0);
    end
    reg_write(DMRS, 32'hFFFF_FFFF, 4'b0001);
    expect_reg("DMRS after a low byte write", DMRS, 32'h00F);
    reg_write(DMRS, 32'h0000_0A00, 4'b0010);
    expect_reg("DMRS after a second byte write", DMRS, 32'hA0F);
    reg_write(DMRS, 32'h0000_0000, 4'b0000);
    expect_reg("DMRS after a write without strobes", DMRS, 32'hA0F);
    reg_write(DMRS, 32'h0000_0000, 4'b1100);
    expect_reg("DMRS after an upper half write", DMRS, 32'hA0F);
    reg_write(SCALE, 32'h0000_0500, 4'b0010);
    expect_reg("SCALE after a second byte write", SCALE, 32'h0);
    foreach (ro_addr[i]) begin
      reg_read(ro_addr[i], data);
      reg_write(ro_addr[i], ~data);
      expect_reg("read-only register after a write", ro_addr[i], data);
    end

    // unmapped addresses
    step("registers: unmapped addresses");
    foreach (unmapped[i]) begin
      u_axil.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
      expect_response($sformatf("write to unmapped 0x%03h", unmapped[i]), resp, SLVERR);
      u_axil.read(unmapped[i], data, resp);
      expect_response($sformatf("read of unmapped 0x%03h", unmapped[i]), resp, SLVERR);
    end
    expect_reg("CTRL", CTRL, 32'h0);
    expect_reg("CARRIERS", CARRIERS, 32'h0);
    expect_reg("QAM", QAM, 32'h0);
    expect_reg("DMRS", DMRS, 32'hA0F);
    expect_reg("SCALE", SCALE, 32'h0);
    expect_reg("SLOTS", SLOTS, 32'h0);
    expect_reg("ERRORS", ERRORS, 32'h0);

    // channel order and response stalls
    step("registers: address and data in either order, reads beside writes, slow responses");
    u_axil.write_ordered(SCALE, 32'h3, 4'hF, 3, resp);
    expect_response("write with the data three cycles late", resp, OKAY);
    expect_reg("SCALE", SCALE, 32'h3);
    u_axil.write_ordered(SCALE, 32'h7, 4'hF, -3, resp);
    expect_response("write with the address three cycles late", resp, OKAY);
    expect_reg("SCALE", SCALE, 32'h7);
    fork
      reg_write(QAM, 32'h2);
      expect_reg("DMRS beside a write", DMRS, 32'hA0F);
    join
    expect_reg("QAM", QAM, 32'h2);
    u_axil.response_delay = 5;
    reg_write(SCALE, 32'h9);
    expect_reg("SCALE with slow ready", SCALE, 32'h9);
    u_axil.response_delay = 0;

    // enable, error flags and CARRIERS 0
    step("registers: slot 13 with CARRIERS 0, held while CTRL.enable is 0");
    configure(brief, 1'b1);
    expect_reg("CARRIERS", CARRIERS, 32'h0);
    reg_write(CTRL, 32'h0);
    queue_stray_beat(13);
    cycles(40);
    expect_reg("ERRORS after a stray sample beat", ERRORS, 32'h4);
    reg_write(ERRORS, 32'h3);
    expect_reg("ERRORS after clearing other bits", ERRORS, 32'h4);
    reg_write(ERRORS, 32'h4);
    expect_reg("ERRORS after clearing bit 2", ERRORS, 32'h0);
    queue_estimates(brief, 13);
    cycles(400);
    if (u_est_source.sent != 0) begin
      fail($sformatf("%0d estimate words taken while CTRL.enable is 0", u_est_source.sent));
    end
    expect_reg("STATUS while disabled", STATUS, 32'h0);
    reg_write(CTRL, 32'h1);
    wait_estimates(brief.n_est);
    wait_state(STATE_READY);
    expect_reg("STATUS with offsets ready", STATUS, {24'd0, 4'd13, 4'(STATE_READY)});

    // One beat with a wrong RE index is dispatched as counted. Symbol and carrier count only at the first beat of a
    // carrier symbol, so every later beat carries other values there.
    step("registers: samples with one wrong RE index and stray symbol and carrier fields, registers rewritten");
    for (int i = 0; i < brief.n_smp; i++) begin
      logic [128:0] beat = brief.smp_beat(i, 13);
      if (beat[96 + 6 +: 13] != '0) begin
        beat[96 +: 4] = beat[96 +: 4] ^ 4'h1;
        beat[96 + 4 +: 2] = (beat[96 + 4 +: 2] == 2'd2) ? 2'd0 : beat[96 + 4 +: 2] + 2'd1;
      end
      if (i == bad) begin
        beat[96 + 6 +: 12] = beat[96 + 6 +: 12] + 12'd1;
      end
      u_smp_source.push(beat);
    end
    u_score.expect_slot(brief, 13);
    wait_samples(brief.n_smp / 8);
    reg_write(QAM, 32'h0);
    reg_write(SCALE, 32'hC);
    reg_write(DMRS, 32'h0503);
    reg_write(CARRIERS, 32'h3);
    reg_write(CTRL, 32'h0);
    check_detecting(brief, 13, 0);
    wait_detected();
    cycles(400);
    check_counts(1, 3'b010);
    reg_write(ERRORS, 32'h2);
    clear_counts();
    check_counts(0, 0);
    reg_write(CLEAR, 32'h0);
    expect_reg("CTRL", CTRL, 32'h0);
    drain(0, 0);
  endtask

  // Slot numbers: samples of an older slot, a stale estimate slot and a dropped slot.
  task automatic test_slot_sequence();
    tb_case good = load_case("qam256");
    tb_case bad = load_case("bad_count");
    cycle_limit = 120000;
    if (!bad.dropped || bad.n_out != 0) begin
      fail("case bad_count is not a dropped slot");
    end
    configure(good);

    step("slot_sequence: estimates of slot 5, samples of slot 13 (8 behind) then slot 5");
    queue_estimates(good, 5);
    queue_samples(good, 13);
    queue_samples(good, 5);
    u_score.expect_slot(good, 5);
    check_detecting(good, 5, good.n_smp);
    wait_detected();
    cycles(400);
    check_counts(1, 3'b100);
    reg_write(ERRORS, 32'h4);

    step("slot_sequence: estimates of slots 6 and 13, samples of slot 13 (7 ahead of 6)");
    queue_estimates(good, 6);
    queue_estimates(good, 13);
    queue_samples(good, 13);
    u_score.expect_slot(good, 13);
    check_detecting(good, 13, 2 * good.n_smp);
    wait_detected();
    cycles(400);
    // The stale release of slot 6 now sets ERRORS[3]
    check_counts(2, 4'h8);

    step("slot_sequence: slot 14 with one estimate word missing, then slot 15");
    queue_estimates(bad, 14);
    queue_estimates(good, 15);
    queue_samples(bad, 14);
    queue_samples(good, 15);
    u_score.expect_slot(good, 15);
    check_detecting(good, 15, 3 * good.n_smp + bad.n_smp);
    wait_detected();
    cycles(400);
    // ERRORS[3] stays set from the stale release of slot 6
    check_counts(3, 4'hD);
    reg_write(ERRORS, 32'h1);
    // ERRORS[3] stays set from the stale release of slot 6
    expect_reg("ERRORS after clearing bit 0", ERRORS, 32'hC);
    reg_write(ERRORS, 32'h4);
    // ERRORS[3] stays set from the stale release of slot 6
    drain(3, 4'h8);
  endtask

  // Lane count of the build, which its design description defines for the bench too
`ifdef PUSCH_LANES
  localparam int BUILD_LANES = `PUSCH_LANES;
`else
  localparam int BUILD_LANES = 1;
`endif

  // The set and clear sweep: stale beats released 0 to SWEEP_BEATS - 1 cycles after the aligned start, the write of
  // ERRORS[3] started SWEEP_WRITE cycles after it.
  localparam int SWEEP_BEATS = 16;
  localparam int SWEEP_WRITE = 6;

  // Queue a slot of one estimate word with tlast, which the core drops for its count.
  function automatic void queue_short_slot(tb_case from, int slot);
    logic [132:0] word = from.est_word(0, slot);
    word[132] = 1'b1;
    u_est_source.push(word);
  endfunction

  // Wait until the core holds the slot with its offsets ready.
  task automatic wait_held(int slot, int limit = 20000);
    logic [31:0] status;
    int waited = 0;
    do begin
      reg_read(STATUS, status);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("STATUS stays 0x%02h, never holding slot %0d ready", status, slot));
      end
    end while (status[7:0] != {4'(slot), 4'(STATE_READY)});
  endtask

  // ERRORS[3] from stale releases: the flag alone, W1C, a set and a clear together, each reset alone, REVISION.
  task automatic test_errors_stale();
    tb_case good = load_case("qam256");
    int cut = good.n_smp / 2 + 1001;
    int slot;
    int first_set;
    int est_base;
    int smp_base;
    int release_edge;
    bit outcome [SWEEP_BEATS];
    logic [128:0] stale;
    logic [1:0] resp;
    logic [31:0] flags;
    string beat_state;
    logic [31:0] data;
    cycle_limit = 120000;

    step("errors_stale: REVISION and lanes in INFO");
    expect_reg("INFO", INFO, {16'd0, 8'h02, 6'd0, 2'(BUILD_LANES)});

    // stale release of slot 2 by the samples of slot 3, then rst_n alone while slot 3 is detected
    configure(good);
    step("errors_stale: estimates of slots 2 and 3, samples of slot 3 (1 ahead of 2)");
    queue_estimates(good, 2);
    queue_estimates(good, 3);
    queue_samples(good, 3, 0, cut);
    u_score.expect_slot(good, 3);
    check_detecting(good, 3, 0);
    expect_reg("ERRORS after the stale release of slot 2", ERRORS, 32'h8);
    wait_samples(cut);
    smp_hold = 1'b1;
    est_hold = 1'b1;
    cycles(4);

    // A flush word ends the discard after the reset, and the start beat of slot 4 waits for its offsets.
    step("errors_stale: rst_n low for 6 cycles, then a read and both streams from the first cycle");
    u_est_source.push({1'b1, 4'd4, 128'd0});
    queue_estimates(good, 4);
    queue_samples(good, 4);
    u_score.expect_slot(good, 4);
    fork
      core_reset(6, 1'b1);
      begin
        @(posedge rst_n);
        u_axil.read(ERRORS, data, resp);
      end
    join
    if (resp !== OKAY || data !== 32'h8) begin
      fail($sformatf("first read after the core reset: ERRORS 0x%08h, response %b, expected 0x8", data, resp));
    end
    note($sformatf("first read after the core reset taken at axil_clk edge %0d, ERRORS 0x%0h", u_axil.read_edge, data));
    wait_estimates(2 * good.n_est + 1);
    check_first_beat("s_est_", u_est_source.resume_edge);
    wait_samples(cut + 1);
    check_first_beat("s_smp_", u_smp_source.resume_edge);
    step("errors_stale: slot 4 after the reset");
    check_detecting(good, 4, cut);
    wait_detected();
    cycles(400);
    expect_reg("ERRORS after the core reset and slot 4", ERRORS, 32'h8);

    // write 1 to clear, and only to clear bit 3
    step("errors_stale: W1C of ERRORS[3]");
    reg_write(ERRORS, 32'h7);
    expect_reg("ERRORS after writing 1 to bits 0 to 2", ERRORS, 32'h8);
    reg_write(ERRORS, 32'hFFFF_FFF7);
    expect_reg("ERRORS after writing 0 to bit 3 and 1 to every other bit", ERRORS, 32'h8);
    reg_write(ERRORS, 32'h8, 4'b1110);
    expect_reg("ERRORS after writing bit 3 without its byte strobe", ERRORS, 32'h8);
    reg_write(ERRORS, 32'h8);
    expect_reg("ERRORS after clearing bit 3", ERRORS, 32'h0);

    // A stale release register that the core reset leaves set would keep setting ERRORS[3] against the clear.
    step("errors_stale: rst_n low from cycle 0 to 16 of a stale release, and a clear of ERRORS[3] in the reset");
    slot = 5;
    queue_short_slot(good, slot);
    for (int delay = 0; delay <= 16; delay++) begin
      wait_held(slot);
      reg_write(ERRORS, 32'hF);
      expect_reg("ERRORS before the stale beat", ERRORS, 32'h0);
      smp_hold = 1'b1;
      stale = good.smp_beat(0, (slot + 1) % 16);
      stale[128] = 1'b1;
      u_smp_source.push(stale);
      @(posedge axil_clk);
      @(negedge clk);
      fork
        begin
          cycles(4);
          smp_hold = 1'b0;
        end
        begin
          cycles(delay);
          rst_n = 1'b0;
        end
      join
      cycles(8);
      reg_read(ERRORS, flags);
      reg_write(ERRORS, 32'h8);
      reg_read(ERRORS, data);
      beat_state = (u_smp_source.pending() != 0) ? "held" : "taken";
      note($sformatf("rst_n low from cycle %0d, stale beat at 4 %s: ERRORS 0x%0h before the clear, 0x%0h after", delay,
                     beat_state, flags, data));
      if (data !== 32'h0) begin
        fail($sformatf("ERRORS reads 0x%0h after a clear of bit 3 in a reset from cycle %0d, expected 0x0", data,
                       delay));
      end

      // End the reset with a flush word. A dropped slot of the beat's number takes a held stale beat, and a beat that
      // went in before the reset is gone with it.
      rst_n = 1'b1;
      u_est_source.push({1'b1, 4'((slot + 1) % 16), 128'd0});
      if (u_smp_source.pending() != 0) begin
        queue_short_slot(good, (slot + 1) % 16);
      end
      if (delay < 16) begin
        queue_short_slot(good, (slot + 2) % 16);
      end
      slot = (slot + 2) % 16;
    end

    // Aim a clear of ERRORS[3] at a stale release. The interface gives no latency from a port to the flag, so the
    // write stays at one place, aligned to axil_clk, and each stale beat comes one cycle later than the one before.
    // An early beat sets the flag ahead of the clear, which clears it, and a late one sets it after the clear. One
    // beat meets the clear in the cycle of its set and must leave the flag set, so the flag must read clear and then
    // set along the beats, changing once. Which beat met the clear does not show at the ports.
    step($sformatf("errors_stale: a set and a clear in one cycle, %0d stale beats a cycle apart", SWEEP_BEATS));
    queue_short_slot(good, slot);
    for (int delay = 0; delay < SWEEP_BEATS; delay++) begin
      wait_held(slot);
      reg_write(ERRORS, 32'hF);
      expect_reg("ERRORS before the stale beat", ERRORS, 32'h0);
      smp_hold = 1'b1;
      stale = good.smp_beat(0, (slot + 1) % 16);
      stale[128] = 1'b1;
      u_smp_source.push(stale);
      @(posedge axil_clk);
      @(negedge clk);
      fork
        begin
          cycles(delay);
          smp_hold = 1'b0;
        end
        begin
          cycles(SWEEP_WRITE);
          reg_write(ERRORS, 32'h8);
        end
      join
      cycles(16);
      reg_read(ERRORS, data);
      if (data != 32'h0 && data != 32'h8) begin
        fail($sformatf("ERRORS reads 0x%0h after stale beat %0d beside a clear of bit 3, expected 0x0 or 0x8", data,
                       delay));
      end
      outcome[delay] = data[3];
      note($sformatf("stale beat %0d cycles after the start, write %0d: ERRORS[3] %0d", delay, SWEEP_WRITE, data[3]));

      // Take the held stale beat with a dropped slot of its own number.
      queue_short_slot(good, (slot + 1) % 16);
      if (delay + 1 < SWEEP_BEATS) begin
        queue_short_slot(good, (slot + 2) % 16);
      end
      slot = (slot + 2) % 16;
    end
    first_set = -1;
    foreach (outcome[delay]) begin
      if (outcome[delay] && first_set < 0) begin
        first_set = delay;
      end
      if (!outcome[delay] && first_set >= 0) begin
        fail($sformatf("ERRORS[3] is clear after stale beat %0d, but set after the earlier beat %0d", delay,
                       first_set));
      end
    end
    if (first_set < 0) begin
      fail("ERRORS[3] is clear after every stale beat of the sweep");
    end
    if (first_set == 0) begin
      fail("ERRORS[3] is set after every stale beat of the sweep, so none came before the clear");
    end
    note($sformatf("ERRORS[3] clear up to stale beat %0d and set from beat %0d", first_set - 1, first_set));

    // The last stale beat set ERRORS[3], and the dropped slot that took it set bits 0 and 2.
    configure(good);
    step($sformatf("errors_stale: axil_rst_n alone while the estimates of slot %0d load", slot));
    est_base = u_est_source.sent;
    queue_estimates(good, slot);
    wait_estimates(est_base + good.n_est / 4);
    est_hold = 1'b1;
    cycles(8);
    expect_reg("ERRORS before the register reset", ERRORS, 32'hD);

    // Present the next estimate word from the edge that samples axil_rst_n high.
    axil_reset(4);
    cycles(1);
    est_hold = 1'b0;
    release_edge = edge_count;
    symbols_counted = 0;
    u_axil.read(ERRORS, data, resp);
    if (resp !== OKAY || data !== 32'h0) begin
      fail($sformatf("first read after the register reset: ERRORS 0x%08h, response %b, expected 0x0", data, resp));
    end
    note($sformatf("first read after the register reset taken at axil_clk edge %0d, release at %0d", u_axil.read_edge,
                   axil_release_edge));
    if (u_est_source.resume_edge < release_edge + 1 || u_est_source.resume_edge > release_edge + 2) begin
      fail($sformatf("s_est_: the word presented after the register reset went at edge %0d, expected %0d or %0d",
                     u_est_source.resume_edge, release_edge + 1, release_edge + 2));
    end
    note($sformatf("s_est_: first word after the register reset taken at edge %0d, presented from edge %0d",
                   u_est_source.resume_edge, release_edge));
    expect_reg("INFO after the register reset", INFO, {16'd0, 8'h02, 6'd0, 2'(BUILD_LANES)});
    expect_reg("CTRL after the register reset", CTRL, 32'h0);

    // The slot keeps its own snapshot with CTRL.enable 0.
    step($sformatf("errors_stale: slot %0d after the register reset", slot));
    smp_base = u_smp_source.sent;
    queue_samples(good, slot);
    u_score.expect_slot(good, slot);
    check_detecting(good, slot, smp_base);
    wait_detected();
    cycles(400);
    check_counts(1, 0);

    // A stale release after the register reset sets ERRORS[3] again.
    configure(good);
    step($sformatf("errors_stale: dropped slot %0d released by a start beat of slot %0d", (slot + 1) % 16,
                   (slot + 2) % 16));
    queue_short_slot(good, (slot + 1) % 16);
    wait_held((slot + 1) % 16);
    stale = good.smp_beat(0, (slot + 2) % 16);
    stale[128] = 1'b1;
    u_smp_source.push(stale);
    drain(1, 4'h9);
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      seed_random(seed);
    end
    void'($value$plusargs("cases=%s", cases_folder));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("pusch_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns));
    start();
    case (test_name)
      "workload": test_workload();
      "small_offset": test_single("small_offset", 7);
      "large_offset": test_single("large_offset", 8);
      "offsets": test_offsets();
      "full_scale": test_single("full_scale", 4);
      "backpressure": test_backpressure();
      "stalls": test_stalls();
      "reset_est": test_reset_est();
      "reset_smp": test_reset_smp();
      "reset_axil": test_reset_axil();
      "registers": test_registers();
      "slot_sequence": test_slot_sequence();
      "errors_stale": test_errors_stale();
      "qam": test_qam();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    pass();
  end

endmodule
