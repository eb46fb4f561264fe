// Behaviour of the kit's clock multiplexer and tie-low cell for the property checker

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
