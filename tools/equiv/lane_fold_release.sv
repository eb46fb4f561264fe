// Release 1.0 lane from the E3 table index to the E4 twiddle, without the stage registers

module lane_fold_release
  import rbd_twiddle_pkg::*;
(
  input  logic [7:0]         index,
  input  logic               sweep_round,
  output logic signed [11:0] ramp_cos,
  output logic signed [11:0] ramp_sin
);

  logic [7:0] index3;

  // Index mod 139
  assign index3 = (index >= 8'd139) ? index - 8'd139 : index;

  // E4 twiddle; the sweep takes the conjugate entry
  always_comb begin
    ramp_cos = twiddle_cos(index3);
    if (sweep_round) begin
      ramp_sin = -twiddle_sin(index3);
    end else begin
      ramp_sin = twiddle_sin(index3);
    end
  end

endmodule
