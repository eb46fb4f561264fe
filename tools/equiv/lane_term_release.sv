// Release 1.0 lane from the E4 registers to the E6 term, without the stage registers

module lane_term_release (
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
  logic signed [25:0] cos_re;
  logic signed [25:0] sin_im;
  logic signed [25:0] sin_re;
  logic signed [25:0] cos_im;
  logic signed [25:0] partial_re;
  logic signed [25:0] partial_im;

  // E5 real products
  assign operand_re = sweep_round ? accumulator_re[13:0] : product[27:14];
  assign operand_im = sweep_round ? accumulator_im[13:0] : product[13:0];
  assign cos_re = operand_re * ramp_cos;
  assign sin_im = operand_im * ramp_sin;
  assign sin_re = operand_re * ramp_sin;
  assign cos_im = operand_im * ramp_cos;

  // E6 sums and rounding
  assign partial_re = cos_re - sin_im;
  assign partial_im = sin_re + cos_im;
  assign term_re = 15'((partial_re + 26'sd1024) >>> 11);
  assign term_im = 15'((partial_im + 26'sd1024) >>> 11);

endmodule
