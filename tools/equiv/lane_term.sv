// Changed lane from the E4 registers to the E6 term, without the stage registers

module lane_term (
  input  logic               sweep_round,
  input  logic [27:0]        product,
  input  logic signed [23:0] accumulator_re,
  input  logic signed [23:0] accumulator_im,
  input  logic signed [11:0] ramp_cos,
  input  logic signed [11:0] ramp_sin,
  output logic signed [14:0] term_re,
  output logic signed [14:0] term_im
);

  logic signed [13:0] operand_re;
  logic signed [13:0] operand_im;
  logic signed [25:0] partial_re;
  logic signed [25:0] partial_im;

  // E5 complex product, rounded
  assign operand_re = sweep_round ? accumulator_re[13:0] : product[27:14];
  assign operand_im = sweep_round ? accumulator_im[13:0] : product[13:0];
  assign partial_re = operand_re * ramp_cos - operand_im * ramp_sin + 26'sd1024;
  assign partial_im = operand_re * ramp_sin + operand_im * ramp_cos + 26'sd1024;

  // E6 term
  assign term_re = 15'(partial_re >>> 11);
  assign term_im = 15'(partial_im >>> 11);

endmodule
