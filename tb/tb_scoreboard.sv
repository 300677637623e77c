// Soft symbol scoreboard
module tb_scoreboard
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        active,
  input  logic        m_sym_tvalid,
  input  logic        m_sym_tready,
  input  logic [63:0] m_sym_tdata,
  input  logic [1:0]  m_sym_tid,
  input  logic        m_sym_tlast
);

  localparam int CHUNK = 252;

  // slots whose soft symbols are due, oldest first
  tb_case slot_case [$];
  int     slot_number [$];
  bit     seen [];
  int     arrival [];
  int     seen_count = 0;
  int     total = 0;
  int     cycle = 0;

  // open chunk of each tid
  bit         chunk_open [4] = '{default: 1'b0};
  logic [3:0] chunk_symbol [4];
  logic [1:0] chunk_carrier [4];
  int         chunk_next [4];

  function automatic void start_slot();
    if (slot_case.size() > 0) begin
      seen = new[slot_case[0].n_out];
      arrival = new[slot_case[0].n_out];
      seen_count = 0;
    end
  endfunction

  function automatic void expect_slot(tb_case which, int slot);
    slot_case.push_back(which);
    slot_number.push_back(slot);
    if (slot_case.size() == 1) begin
      start_slot();
    end
  endfunction

  function automatic int due();
    return slot_case.size();
  endfunction

  // Give up the oldest slot after a core reset, which may end it early.
  function automatic void cut();
    if (slot_case.size() > 0) begin
      note($sformatf("scoreboard: slot %0d (%s) ended by reset after %0d of %0d soft symbols", slot_number[0],
                     slot_case[0].name, seen_count, slot_case[0].n_out));
      void'(slot_case.pop_front());
      void'(slot_number.pop_front());
      start_slot();
    end
    foreach (chunk_open[t]) begin
      chunk_open[t] = 1'b0;
    end
  endfunction

  // Count the words of the oldest slot seen at indexes first to first + count - 1, and give the cycle of the latest.
  function automatic int seen_in(int first, int count, output int latest);
    int found = 0;
    latest = -1;
    for (int i = first; i < first + count && i < seen.size(); i++) begin
      if (seen[i]) begin
        found++;
        latest = (arrival[i] > latest) ? arrival[i] : latest;
      end
    end
    return found;
  endfunction

  // Name the words still missing when a run ends.
  function automatic string missing();
    string text = "";
    if (slot_case.size() > 0) begin
      text = $sformatf("slot %0d (%s) has %0d of %0d soft symbols", slot_number[0], slot_case[0].name,
                       seen_count, slot_case[0].n_out);
      foreach (seen[i]) begin
        if (!seen[i]) begin
          text = {text, ", first missing at ", tb_case::describe(slot_case[0].out[i])};
          break;
        end
      end
      if (slot_case.size() > 1) begin
        text = {text, $sformatf(", %0d more slots due", slot_case.size() - 1)};
      end
    end
    return text;
  endfunction

  // check the chunk framing of one tid
  function automatic void check_chunk(logic [63:0] word, logic [1:0] tid, logic last);
    int re = int'(word[61:50]);
    if (!chunk_open[tid]) begin
      if (re % CHUNK != 0) begin
        fail($sformatf("tid %0d: chunk starts at %s, not at a multiple of %0d", tid, tb_case::describe(word), CHUNK));
      end
      chunk_open[tid] = 1'b1;
      chunk_symbol[tid] = word[47:44];
      chunk_carrier[tid] = word[49:48];
      chunk_next[tid] = re;
    end
    if (word[47:44] != chunk_symbol[tid] || word[49:48] != chunk_carrier[tid] || re != chunk_next[tid]) begin
      fail($sformatf("tid %0d: %s out of order, expected RE %0d of symbol %0d carrier %0d", tid,
                     tb_case::describe(word), chunk_next[tid], chunk_symbol[tid], chunk_carrier[tid]));
    end
    if (last != (re % CHUNK == CHUNK - 1)) begin
      fail($sformatf("tid %0d: m_sym_tlast is %0d at %s", tid, last, tb_case::describe(word)));
    end
    chunk_next[tid] = re + 1;
    if (last) begin
      chunk_open[tid] = 1'b0;
    end
  endfunction

  // check one word against its position in the oldest slot
  function automatic void check_word(logic [63:0] word);
    tb_case expected;
    int index;
    if (slot_case.size() == 0) begin
      fail($sformatf("soft symbol %h (%s) with no slot due", word, tb_case::describe(word)));
      return;
    end
    expected = slot_case[0];
    if (!expected.position.exists(tb_case::key(word))) begin
      fail($sformatf("slot %0d (%s): soft symbol %h at %s, a position the slot does not hold", slot_number[0],
                     expected.name, word, tb_case::describe(word)));
      return;
    end
    index = expected.position[tb_case::key(word)];
    if (seen[index]) begin
      fail($sformatf("slot %0d (%s): second soft symbol at %s", slot_number[0], expected.name, tb_case::describe(word)));
    end
    if (word !== expected.out[index]) begin
      fail($sformatf("slot %0d (%s): soft symbol %h at %s, expected %h", slot_number[0], expected.name, word,
                     tb_case::describe(word), expected.out[index]));
    end
    seen[index] = 1'b1;
    arrival[index] = cycle;
    seen_count++;
    if (seen_count == expected.n_out) begin
      note($sformatf("scoreboard: slot %0d (%s) complete, %0d soft symbols bit-exact", slot_number[0], expected.name,
                     expected.n_out));
      void'(slot_case.pop_front());
      void'(slot_number.pop_front());
      start_slot();
    end else if (seen_count % 4096 == 0) begin
      note($sformatf("scoreboard: slot %0d (%s) %0d of %0d soft symbols", slot_number[0], expected.name, seen_count,
                     expected.n_out));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (active && m_sym_tvalid === 1'b1 && m_sym_tready === 1'b1) begin
      total++;
      if ($isunknown({m_sym_tdata, m_sym_tid, m_sym_tlast})) begin
        fail($sformatf("m_sym_ word %h, tid %b, tlast %b has unknown bits", m_sym_tdata, m_sym_tid, m_sym_tlast));
      end
      check_chunk(m_sym_tdata, m_sym_tid, m_sym_tlast);
      check_word(m_sym_tdata);
    end
  end

endmodule
