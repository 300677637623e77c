// AXI4-Stream source
module tb_stream_source #(
  parameter int DATA_W = 128,
  parameter int USER_W = 4
) (
  input  logic              clk,
  input  int                edge_count,
  input  logic              hold,
  output logic              tvalid,
  input  logic              tready,
  output logic [DATA_W-1:0] tdata,
  output logic [USER_W-1:0] tuser,
  output logic              tlast
);

  localparam int BEAT_W = 1 + USER_W + DATA_W;

  logic [BEAT_W-1:0] beats [$];
  int                sent = 0;
  int                resume_edge = -1;
  int                gap_percent = 0;
  int                gap_longest = 1;
  int                gap_left = 0;
  int                gap_end = -1;
  int                presented = 0;
  int                pause_at [$];
  int                pause_length [$];
  int                pause_phase [$];
  int                phase_base = 0;
  int                phase_wait = -1;
  bit                waiting = 1'b0;
  bit                resuming = 1'b0;
  bit                held = 1'b1;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
  end

  function automatic void push(logic [BEAT_W-1:0] beat);
    beats.push_back(beat);
  endfunction

  function automatic int pending();
    return beats.size() + int'(tvalid);
  endfunction

  // Draw gaps of one to gap_longest cycles before a gap_percent share of the beats, up to beat index end if given.
  function automatic void set_gaps(int percent, int longest, int end_index = -1);
    gap_percent = percent;
    gap_longest = longest;
    gap_end = end_index;
  endfunction

  // Hold the stream for length cycles before beat index (counted from the first beat pushed), or until resume() if
  // length is negative, then until the edge count from phase_base is phase modulo 8, unless phase is negative.
  // Indexes ascend.
  function automatic void add_pause(int index, int length, int phase = -1);
    pause_at.push_back(index);
    pause_length.push_back(length);
    pause_phase.push_back(phase);
  endfunction

  function automatic void resume();
    waiting = 1'b0;
  endfunction

  // Present the next beat at the rising edge after the last one is taken, unless held or in a gap.
  always @(posedge clk) begin
    if (tvalid && tready) begin
      sent++;
      if (resuming) begin
        resume_edge = edge_count;
        resuming = 1'b0;
      end
    end
    if (held && !hold) begin
      resuming = 1'b1;
    end
    held = hold;
    if (!tvalid || tready) begin
      if (pause_at.size() > 0 && pause_at[0] == presented && beats.size() > 0 && !hold) begin
        gap_left = pause_length.pop_front();
        phase_wait = pause_phase.pop_front();
        void'(pause_at.pop_front());
        if (gap_left < 0) begin
          gap_left = 0;
          waiting = 1'b1;
        end
      end
      if (gap_left > 0) begin
        gap_left--;
        tvalid <= 1'b0;
      end else if (waiting) begin
        tvalid <= 1'b0;
      end else if (phase_wait >= 0 && (edge_count - phase_base) % 8 != phase_wait) begin
        tvalid <= 1'b0;
      end else if (beats.size() > 0 && !hold) begin
        {tlast, tuser, tdata} <= beats.pop_front();
        tvalid <= 1'b1;
        presented++;
        phase_wait = -1;
        if (gap_percent > 0 && (gap_end < 0 || presented < gap_end) && tb_pkg::chance(gap_percent)) begin
          gap_left = 1 + tb_pkg::random_below(gap_longest);
        end
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
