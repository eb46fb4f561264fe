// One bit of the metal revision, held by a tie cell of the kit

// Every bit reads 0 at a new base. A metal fix flips a bit by moving its net from
// this cell to the tie-high cell of the spare cluster beside it, so the base never
// needs a tie-high here.
module rbd_metal_rev_bit (
  output logic value
);

  sg13g2_tielo u_cell (
    .L_LO (value)
  );

endmodule
