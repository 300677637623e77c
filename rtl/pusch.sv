// Semporna-PUSCH top
module pusch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic         s_smp_tvalid,
  output logic         s_smp_tready,
  input  logic [95:0]  s_smp_tdata,
  input  logic [31:0]  s_smp_tuser,
  input  logic         s_smp_tlast,
  input  logic         s_est_tvalid,
  output logic         s_est_tready,
  input  logic [127:0] s_est_tdata,
  input  logic [3:0]   s_est_tuser,
  input  logic         s_est_tlast,
  output logic         m_sym_tvalid,
  input  logic         m_sym_tready,
  output logic [63:0]  m_sym_tdata,
  output logic [1:0]   m_sym_tid,
  output logic         m_sym_tlast,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic rst_pin_n;
  logic rst_dist_n;
  logic est_rst_n;
  logic xbar_rst_n;
  logic disp_rst_n;
  logic merge_rst_n;
  logic axil_rst_pin_n;
  logic axil_rst_pipe_n;

  // Configuration and slot snapshot
  logic        cfg_enable;
  logic [1:0]  cfg_carriers;
  logic [1:0]  cfg_qam;
  logic [3:0]  cfg_sym1;
  logic [3:0]  cfg_sym2;
  logic [3:0]  cfg_scale;
  logic [1:0]  slot_carriers;
  logic [1:0]  slot_qam;
  logic [3:0]  slot_sym1;
  logic [3:0]  slot_scale;
  logic [3:0]  slot_number;
  logic        slot_ready;
  logic        slot_dropped;
  logic        slot_release;
  logic [15:0] step_a;
  logic [15:0] step_b;
  logic [95:0] taps;
  logic        offsets_update;

  // Estimator requests
  logic         est_req_valid;
  logic         est_req_ready;
  logic         est_req_we;
  logic [10:0]  est_req_addr;
  logic [127:0] est_req_wdata;
  logic         est_rsp_valid;
  logic [127:0] est_rsp_data;

  // Partition requests and responses
  logic [3:0]   part_req_valid;
  logic [43:0]  part_req_addr;
  logic [3:0]   part_rsp_valid;
  logic [511:0] part_rsp_data;

  // Broadcast bus
  logic         bus_valid;
  logic [1:0]   bus_kind;
  logic [127:0] bus_data;
  logic [3:0]   part_in_ready;

  // Partition outputs
  logic [3:0]   part_out_valid;
  logic [255:0] part_out_data;
  logic [3:0]   part_out_last;
  logic [3:0]   part_out_ready;
  logic [3:0]   chunk_done;

  // Status
  logic [1:0]  slot_state;
  logic        err_count;
  logic        err_order;
  logic        err_discard;
  logic        stale_release;
  logic        slot_done;
  logic        symbol_sent;
  logic [3:0]  errors_clear;
  logic        counts_clear;
  logic [31:0] status_slots;
  logic [31:0] status_symbols;
  logic [3:0]  status_errors;
  logic [15:0] status_step_a;
  logic [15:0] status_step_b;

  // Scan chains are stitched in the netlist
  logic [7:0] unused_det_scan_out;
  logic       unused_scan_in;

  // Pipeline the core reset: pin, distribution, then one stage per unit
  reset_stage u_rst_pin (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_pin_n)
  );

  reset_stage u_rst_dist (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .rst_out_n (rst_dist_n)
  );

  reset_stage u_rst_est (
    .clk       (clk),
    .rst_in_n  (rst_dist_n),
    .rst_out_n (est_rst_n)
  );

  reset_stage u_rst_xbar (
    .clk       (clk),
    .rst_in_n  (rst_dist_n),
    .rst_out_n (xbar_rst_n)
  );

  reset_stage u_rst_disp (
    .clk       (clk),
    .rst_in_n  (rst_dist_n),
    .rst_out_n (disp_rst_n)
  );

  reset_stage u_rst_merge (
    .clk       (clk),
    .rst_in_n  (rst_dist_n),
    .rst_out_n (merge_rst_n)
  );

  // Pipeline the register reset; the counters on clk take it directly
  reset_stage u_rst_axil_pin (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .rst_out_n (axil_rst_pin_n)
  );

  reset_stage u_rst_axil (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_pin_n),
    .rst_out_n (axil_rst_pipe_n)
  );

  estimator u_est (
    .clk            (clk),
    .rst_n          (est_rst_n),
    .scan_en        (scan_en),
    .s_est_tvalid   (s_est_tvalid),
    .s_est_tready   (s_est_tready),
    .s_est_tdata    (s_est_tdata),
    .s_est_tuser    (s_est_tuser),
    .s_est_tlast    (s_est_tlast),
    .cfg_enable     (cfg_enable),
    .cfg_carriers   (cfg_carriers),
    .cfg_qam        (cfg_qam),
    .cfg_sym1       (cfg_sym1),
    .cfg_sym2       (cfg_sym2),
    .cfg_scale      (cfg_scale),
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
    .slot_release   (slot_release),
    .req_valid      (est_req_valid),
    .req_ready      (est_req_ready),
    .req_we         (est_req_we),
    .req_addr       (est_req_addr),
    .req_wdata      (est_req_wdata),
    .rsp_valid      (est_rsp_valid),
    .rsp_data       (est_rsp_data),
    .err_count      (err_count)
  );

  xbar u_xbar (
    .clk            (clk),
    .rst_n          (xbar_rst_n),
    .scan_en        (scan_en),
    .part_req_valid (part_req_valid),
    .part_req_addr  (part_req_addr),
    .part_rsp_valid (part_rsp_valid),
    .part_rsp_data  (part_rsp_data),
    .est_req_valid  (est_req_valid),
    .est_req_ready  (est_req_ready),
    .est_req_we     (est_req_we),
    .est_req_addr   (est_req_addr),
    .est_req_wdata  (est_req_wdata),
    .est_rsp_valid  (est_rsp_valid),
    .est_rsp_data   (est_rsp_data)
  );

  dispatcher u_disp (
    .clk           (clk),
    .rst_n         (disp_rst_n),
    .scan_en       (scan_en),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tuser   (s_smp_tuser),
    .s_smp_tlast   (s_smp_tlast),
    .slot_ready    (slot_ready),
    .slot_dropped  (slot_dropped),
    .slot_number   (slot_number),
    .slot_carriers (slot_carriers),
    .slot_sym1     (slot_sym1),
    .step_a        (step_a),
    .step_b        (step_b),
    .taps          (taps),
    .slot_release  (slot_release),
    .bus_valid     (bus_valid),
    .bus_kind      (bus_kind),
    .bus_data      (bus_data),
    .part_ready    (part_in_ready),
    .chunk_done    (chunk_done),
    .slot_state    (slot_state),
    .err_order     (err_order),
    .err_discard   (err_discard),
    .stale_release (stale_release),
    .slot_done     (slot_done)
  );

  // Detector partitions, each with its own reset stage
  detector u_det0 (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (unused_det_scan_out[1:0]),
    .in_valid      (bus_valid),
    .in_kind       (bus_kind),
    .in_data       (bus_data),
    .in_ready      (part_in_ready[0]),
    .est_req_valid (part_req_valid[0]),
    .est_req_addr  (part_req_addr[10:0]),
    .est_rsp_valid (part_rsp_valid[0]),
    .est_rsp_data  (part_rsp_data[127:0]),
    .out_valid     (part_out_valid[0]),
    .out_data      (part_out_data[63:0]),
    .out_last      (part_out_last[0]),
    .out_ready     (part_out_ready[0]),
    .cfg_id        (2'd0),
    .cfg_qam       (slot_qam),
    .cfg_scale     (slot_scale)
  );

  detector u_det1 (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (unused_det_scan_out[3:2]),
    .in_valid      (bus_valid),
    .in_kind       (bus_kind),
    .in_data       (bus_data),
    .in_ready      (part_in_ready[1]),
    .est_req_valid (part_req_valid[1]),
    .est_req_addr  (part_req_addr[21:11]),
    .est_rsp_valid (part_rsp_valid[1]),
    .est_rsp_data  (part_rsp_data[255:128]),
    .out_valid     (part_out_valid[1]),
    .out_data      (part_out_data[127:64]),
    .out_last      (part_out_last[1]),
    .out_ready     (part_out_ready[1]),
    .cfg_id        (2'd1),
    .cfg_qam       (slot_qam),
    .cfg_scale     (slot_scale)
  );

  detector u_det2 (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (unused_det_scan_out[5:4]),
    .in_valid      (bus_valid),
    .in_kind       (bus_kind),
    .in_data       (bus_data),
    .in_ready      (part_in_ready[2]),
    .est_req_valid (part_req_valid[2]),
    .est_req_addr  (part_req_addr[32:22]),
    .est_rsp_valid (part_rsp_valid[2]),
    .est_rsp_data  (part_rsp_data[383:256]),
    .out_valid     (part_out_valid[2]),
    .out_data      (part_out_data[191:128]),
    .out_last      (part_out_last[2]),
    .out_ready     (part_out_ready[2]),
    .cfg_id        (2'd2),
    .cfg_qam       (slot_qam),
    .cfg_scale     (slot_scale)
  );

  detector u_det3 (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (unused_det_scan_out[7:6]),
    .in_valid      (bus_valid),
    .in_kind       (bus_kind),
    .in_data       (bus_data),
    .in_ready      (part_in_ready[3]),
    .est_req_valid (part_req_valid[3]),
    .est_req_addr  (part_req_addr[43:33]),
    .est_rsp_valid (part_rsp_valid[3]),
    .est_rsp_data  (part_rsp_data[511:384]),
    .out_valid     (part_out_valid[3]),
    .out_data      (part_out_data[255:192]),
    .out_last      (part_out_last[3]),
    .out_ready     (part_out_ready[3]),
    .cfg_id        (2'd3),
    .cfg_qam       (slot_qam),
    .cfg_scale     (slot_scale)
  );

  merge u_merge (
    .clk          (clk),
    .rst_n        (merge_rst_n),
    .scan_en      (scan_en),
    .part_valid   (part_out_valid),
    .part_data    (part_out_data),
    .part_last    (part_out_last),
    .part_ready   (part_out_ready),
    .m_sym_tvalid (m_sym_tvalid),
    .m_sym_tready (m_sym_tready),
    .m_sym_tdata  (m_sym_tdata),
    .m_sym_tid    (m_sym_tid),
    .m_sym_tlast  (m_sym_tlast),
    .chunk_done   (chunk_done),
    .symbol_sent  (symbol_sent)
  );

  axil_regs u_regs (
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_pipe_n),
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
    .cfg_enable     (cfg_enable),
    .cfg_carriers   (cfg_carriers),
    .cfg_qam        (cfg_qam),
    .cfg_sym1       (cfg_sym1),
    .cfg_sym2       (cfg_sym2),
    .cfg_scale      (cfg_scale),
    .status_step_a  (status_step_a),
    .status_step_b  (status_step_b),
    .status_slots   (status_slots),
    .status_symbols (status_symbols),
    .status_errors  (status_errors),
    .status_state   (slot_state),
    .status_slot    (slot_number),
    .errors_clear   (errors_clear),
    .counts_clear   (counts_clear)
  );

  status_counters u_status (
    .clk            (clk),
    .rst_n          (axil_rst_pipe_n),
    .scan_en        (scan_en),
    .slot_done      (slot_done),
    .symbol_sent    (symbol_sent),
    .err_count      (err_count),
    .err_order      (err_order),
    .err_discard    (err_discard),
    .err_stale      (stale_release),
    .offsets_update (offsets_update),
    .step_a         (step_a),
    .step_b         (step_b),
    .errors_clear   (errors_clear),
    .counts_clear   (counts_clear),
    .status_slots   (status_slots),
    .status_symbols (status_symbols),
    .status_errors  (status_errors),
    .status_step_a  (status_step_a),
    .status_step_b  (status_step_b)
  );

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
