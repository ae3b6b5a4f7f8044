// Metal revision bit: a TIEHI and a TIELO cell side by side with the bit's net on one of them, so that a change in
// the metal layers alone can move the net to the other cell and flip the bit (Montilla-RDO specification, section
// ECO provisions)

module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
