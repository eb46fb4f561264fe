// Peak search threshold S F as the integer product

module peak_threshold_product (
  input  logic [39:0] total,
  input  logic [7:0]  factor,
  output logic [47:0] product
);

  assign product = 48'(total) * 48'(factor);

endmodule
