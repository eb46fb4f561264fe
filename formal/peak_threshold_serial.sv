// Peak search threshold S F as the unit forms it: one step, and the four steps in a chain

module peak_threshold_step #(
  parameter int DIGIT = 3
) (
  input  logic [47:0] held,
  input  logic [39:0] total,
  input  logic [7:0]  factor,
  output logic [47:0] product
);

  logic [1:0]  digit;
  logic [47:0] partial;

  assign digit = factor[2*DIGIT +: 2];
  assign partial = (digit[1] ? {7'd0, total, 1'b0} : 48'd0) + (digit[0] ? {8'd0, total} : 48'd0);
  assign product = ((DIGIT == 3) ? 48'd0 : {held[45:0], 2'b00}) + partial;

endmodule

module peak_threshold_serial (
  input  logic [39:0] total,
  input  logic [7:0]  factor,
  output logic [47:0] product
);

  logic [47:0] held [5];

  assign held[4] = 48'd0;

  for (genvar digit = 3; digit >= 0; digit--) begin : steps
    peak_threshold_step #(.DIGIT(digit)) u_step (
      .held    (held[digit + 1]),
      .total   (total),
      .factor  (factor),
      .product (held[digit])
    );
  end

  assign product = held[0];

endmodule
