// Request decoder threshold as the integer product

module request_decoder_threshold_product (
  input  logic [36:0] total,
  input  logic [7:0]  factor,
  output logic [44:0] product
);

  assign product = 45'(total) * 45'(factor);

endmodule
