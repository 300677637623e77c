// Shared sizes and field positions
package pusch_pkg;

  // geometry
  localparam int PARTITIONS = 4;
  localparam int BANKS = 8;
  localparam int REQUESTERS = PARTITIONS + 1;
  localparam int RE_PER_CARRIER = 3276;
  localparam int PRB_PER_CARRIER = 273;
  localparam int CHUNK_RE = 252;
  localparam int CHUNKS_PER_SYMBOL = 13;
  localparam int CHUNK_SLOTS = 256;
  localparam int WORDS_PER_CARRIER = 546;

  // Branch lanes per partition: one in the release, set to the count nearest
  // the planned 27,000 cells, and two in the derivative for three carriers,
  // whose design descriptions define PUSCH_LANES as 2.
`ifdef PUSCH_LANES
  localparam int DET_LANES = `PUSCH_LANES;
`else
  localparam int DET_LANES = 1;
`endif

  // scan chains
  localparam int DET_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 9;

  // estimate request: {bank, bank word}
  localparam int EST_ADDR_W = 11;

  // bus kinds
  localparam logic [1:0] KIND_SAMPLE_A = 2'd0;
  localparam logic [1:0] KIND_SAMPLE_B = 2'd1;
  localparam logic [1:0] KIND_HEADER_0 = 2'd2;
  localparam logic [1:0] KIND_HEADER_1 = 2'd3;

  // sample sideband fields
  localparam int TUSER_SYMBOL_LSB = 0;
  localparam int TUSER_CARRIER_LSB = 4;
  localparam int TUSER_RE_LSB = 6;
  localparam int TUSER_BEAT = 18;
  localparam int TUSER_SLOT_START = 19;
  localparam int TUSER_SLOT_LSB = 20;

  // header word 0 fields
  localparam int HDR_PART_LSB = 0;
  localparam int HDR_SYMBOL_LSB = 2;
  localparam int HDR_CARRIER_LSB = 6;
  localparam int HDR_CHUNK_LSB = 8;
  localparam int HDR_LEAD = 12;
  localparam int HDR_TRAIL = 13;
  localparam int HDR_COS_A_LSB = 16;
  localparam int HDR_SIN_A_LSB = 32;
  localparam int HDR_COS_B_LSB = 48;
  localparam int HDR_SIN_B_LSB = 64;

  // soft symbol word fields
  localparam int OUT_I_LSB = 0;
  localparam int OUT_Q_LSB = 16;
  localparam int OUT_REL_LSB = 32;
  localparam int OUT_SYMBOL_LSB = 44;
  localparam int OUT_CARRIER_LSB = 48;
  localparam int OUT_RE_LSB = 50;

endpackage
