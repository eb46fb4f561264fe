// Product unit from the E1 phase index to the E2 code entry, without the stage registers

module product_fold
  import rbd_twiddle_pkg::*;
(
  input  logic [7:0]         index,
  output logic signed [11:0] code_cos,
  output logic signed [11:0] code_sin
);

  logic [7:0]         phase1;
  logic               code_mirror;
  logic [6:0]         code_index;
  logic signed [11:0] half_sin;

  // Index mod 139
  assign phase1 = (index >= 8'd139) ? index - 8'd139 : index;

  // E2 code entry, folded
  assign code_mirror = phase1 > 8'd69;
  assign code_index = code_mirror ? 7'(8'd139 - phase1) : phase1[6:0];
  assign half_sin = twiddle_half_sin(code_index);

  assign code_cos = twiddle_half_cos(code_index);
  assign code_sin = code_mirror ? -half_sin : half_sin;

endmodule
