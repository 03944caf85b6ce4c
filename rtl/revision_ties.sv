module revision_ties #(
  parameter logic [3:0] REVISION = 4'h3
) (
  output logic [3:0] revision
);

  // Each bit has a tie-high and a tie-low cell placed side by side, and reads the one that its value
  // selects. A new revision is then set by moving the bit's wire from one cell to the other, which
  // changes metal and vias alone.
  logic [3:0] high;
  logic [3:0] low;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    (* keep *) sg13g2_tiehi u_high (.L_HI(high[bit_index]));
    (* keep *) sg13g2_tielo u_low  (.L_LO(low[bit_index]));
    assign revision[bit_index] = REVISION[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
