// Register block
module axil_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        cfg_enable,
  output logic [1:0]  cfg_carriers,
  output logic [1:0]  cfg_qam,
  output logic [3:0]  cfg_sym1,
  output logic [3:0]  cfg_sym2,
  output logic [3:0]  cfg_scale,
  input  logic [15:0] status_step_a,
  input  logic [15:0] status_step_b,
  input  logic [31:0] status_slots,
  input  logic [31:0] status_symbols,
  input  logic [3:0]  status_errors,
  input  logic [1:0]  status_state,
  input  logic [3:0]  status_slot,
  output logic [3:0]  errors_clear,
  output logic        counts_clear
);

  // Offsets
  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] CARRIERS = 12'h004;
  localparam logic [11:0] QAM      = 12'h008;
  localparam logic [11:0] DMRS     = 12'h00C;
  localparam logic [11:0] SCALE    = 12'h010;
  localparam logic [11:0] STEP_A   = 12'h020;
  localparam logic [11:0] STEP_B   = 12'h024;
  localparam logic [11:0] SLOTS    = 12'h028;
  localparam logic [11:0] SYMBOLS  = 12'h02C;
  localparam logic [11:0] ERRORS   = 12'h030;
  localparam logic [11:0] CLEAR    = 12'h034;
  localparam logic [11:0] STATUS   = 12'h038;
  localparam logic [11:0] INFO     = 12'h03C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        open_q;
  logic        aw_held;
  logic [11:0] aw_offset;
  logic        w_held;
  logic [3:0]  w_low;
  logic [3:0]  w_high;
  logic [1:0]  w_strb;
  logic        ar_held;
  logic [11:0] ar_offset;
  logic        write;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [1:0]  lanes;
  logic [7:0]  revision;
  logic        unused_write_bits;

  // Open the channels one cycle after reset, one transfer of each kind at a time
  assign s_axil_awready = open_q && axil_rst_n && !aw_held && !s_axil_bvalid;
  assign s_axil_wready = open_q && axil_rst_n && !w_held && !s_axil_bvalid;
  assign s_axil_arready = open_q && axil_rst_n && !ar_held && !s_axil_rvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      open_q <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      open_q <= 1'b1;
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
      end else if (write) begin
        aw_held <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held <= 1'b1;
      end else if (write) begin
        w_held <= 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held <= 1'b1;
      end else begin
        ar_held <= 1'b0;
      end
    end
  end

  // Hold the request fields; no register has a field above bit 11
  assign unused_write_bits = ^{s_axil_wdata[31:12], s_axil_wdata[7:4], s_axil_wstrb[3:2]};

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_offset <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_low <= s_axil_wdata[3:0];
      w_high <= s_axil_wdata[11:8];
      w_strb <= s_axil_wstrb[1:0];
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_offset <= s_axil_araddr;
    end
  end

  // Write once both address and data are held
  assign write = aw_held && w_held;

  always_comb begin
    case (aw_offset)
      CTRL, CARRIERS, QAM, DMRS, SCALE, STEP_A, STEP_B, SLOTS, SYMBOLS, ERRORS, CLEAR, STATUS, INFO: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_carriers <= 2'd1;
      cfg_qam <= 2'd1;
      cfg_sym1 <= 4'd2;
      cfg_sym2 <= 4'd11;
      cfg_scale <= 4'd1;
      errors_clear <= '0;
      counts_clear <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      errors_clear <= '0;
      counts_clear <= 1'b0;
      if (write && w_strb[0]) begin
        case (aw_offset)
          CTRL: cfg_enable <= w_low[0];
          CARRIERS: cfg_carriers <= w_low[1:0];
          QAM: cfg_qam <= w_low[1:0];
          DMRS: cfg_sym1 <= w_low;
          SCALE: cfg_scale <= w_low;
          ERRORS: errors_clear <= w_low[3:0];
          CLEAR: counts_clear <= w_low[0];
          default: ;
        endcase
      end
      if (write && w_strb[1] && aw_offset == DMRS) begin
        cfg_sym2 <= w_high;
      end
      if (write) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_mapped ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // Revision, from tie cells that a metal change can swap
  revision_field u_revision (
    .revision (revision)
  );

  // Read the held address in the next cycle
  assign lanes = 2'(pusch_pkg::DET_LANES);

  always_comb begin
    read_mapped = 1'b1;
    case (ar_offset)
      CTRL: read_value = {31'd0, cfg_enable};
      CARRIERS: read_value = {30'd0, cfg_carriers};
      QAM: read_value = {30'd0, cfg_qam};
      DMRS: read_value = {20'd0, cfg_sym2, 4'd0, cfg_sym1};
      SCALE: read_value = {28'd0, cfg_scale};
      STEP_A: read_value = {{16{status_step_a[15]}}, status_step_a};
      STEP_B: read_value = {{16{status_step_b[15]}}, status_step_b};
      SLOTS: read_value = status_slots;
      SYMBOLS: read_value = status_symbols;
      ERRORS: read_value = {28'd0, status_errors};
      CLEAR: read_value = '0;
      STATUS: read_value = {24'd0, status_slot, 2'd0, status_state};
      INFO: read_value = {16'd0, revision, 6'd0, lanes};
      default: begin
        read_value = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else if (ar_held) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (ar_held) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
