// One revision bit, from a tie cell pair that a metal change can swap
module rev_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both cells stay in the netlist and in place, so that moving the bit's
  // net from one output to the other needs no new cell.
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
