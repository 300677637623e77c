// Revision field
module revision_field (
  output logic [7:0] revision
);

  logic [7:0] tie_high;
  logic [7:0] tie_low;
  logic       unused_high;

  // Give each bit a tie-high and a tie-low cell. A metal change moves a bit
  // from one cell to the other, so both stay in the layout.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    TIEHIx1_ASAP7_75t_R u_high (
      .H (tie_high[index])
    );
    TIELOx1_ASAP7_75t_R u_low (
      .L (tie_low[index])
    );
  end

  // Revision 0x02
  assign revision = {tie_low[7:2], tie_high[1], tie_low[0]};
  assign unused_high = ^{tie_high[7:2], tie_low[1], tie_high[0]};

endmodule
