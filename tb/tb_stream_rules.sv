// Handshake rules of one channel
module tb_stream_rules #(
  parameter int    WIDTH = 1,
  parameter bit    DUT_SOURCE = 1'b0,
  parameter string NAME = "channel"
) (
  input  logic             clk,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  input  logic             active,
  input  logic             blocked,
  input  logic             reset_near
);

  // A source holds its beat, unchanged, until it is taken. A reset of the source may drop it.
  property held_beat;
    @(posedge clk) disable iff (!active || reset_near)
      (valid && !ready) |=> (valid && $stable(payload));
  endproperty

  a_held_beat: assert property (held_beat)
    else tb_pkg::fail($sformatf("%s: beat dropped or changed before it was taken", NAME));

  // Keep the port idle while the logic behind it is in reset.
  property idle_in_reset;
    @(posedge clk) disable iff (!active)
      blocked |-> !(DUT_SOURCE ? valid : ready);
  endproperty

  a_idle_in_reset: assert property (idle_in_reset)
    else tb_pkg::fail($sformatf("%s: %s high while the block behind it is in reset", NAME,
                                DUT_SOURCE ? "valid" : "ready"));

  // Drive no unknown handshake after reset, and no unknown payload with valid.
  always @(posedge clk) begin
    if (active) begin
      if ($isunknown(DUT_SOURCE ? valid : ready)) begin
        tb_pkg::fail($sformatf("%s: %s is unknown", NAME, DUT_SOURCE ? "valid" : "ready"));
      end
      if (DUT_SOURCE && valid === 1'b1 && $isunknown(payload)) begin
        tb_pkg::fail($sformatf("%s: payload %h is unknown while valid", NAME, payload));
      end
    end
  end

endmodule
