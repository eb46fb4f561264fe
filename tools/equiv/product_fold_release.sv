// Release 1.0 product unit from the E1 phase index to the E2 code entry, without the stage registers

module product_fold_release
  import rbd_twiddle_pkg::*;
(
  input  logic [7:0]         index,
  output logic signed [11:0] code_cos,
  output logic signed [11:0] code_sin
);

  logic [7:0] phase1;

  // Index mod 139
  assign phase1 = (index >= 8'd139) ? index - 8'd139 : index;

  // E2 code entry
  assign code_cos = twiddle_cos(phase1);
  assign code_sin = twiddle_sin(phase1);

endmodule
