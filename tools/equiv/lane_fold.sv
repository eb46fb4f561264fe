// Folded lane from the E3 table index to the E4 twiddle, without the stage registers

module lane_fold
  import rbd_twiddle_pkg::*;
(
  input  logic [7:0]         index,
  input  logic               sweep_round,
  output logic signed [11:0] ramp_cos,
  output logic signed [11:0] ramp_sin
);

  logic [7:0]         table_index;
  logic               table_mirror;
  logic [6:0]         table_half_index;
  logic [6:0]         index3;
  logic               mirror3;
  logic signed [11:0] half_sin;

  // Index mod 139
  assign table_index = (index >= 8'd139) ? index - 8'd139 : index;

  // Fold about m = 69.5
  assign table_mirror = table_index > 8'd69;
  assign table_half_index = table_mirror ? 7'(8'd139 - table_index) : table_index[6:0];

  // E3 folded table index
  assign index3 = table_half_index;
  assign mirror3 = table_mirror;

  // E4 twiddle
  assign half_sin = twiddle_half_sin(index3);

  always_comb begin
    ramp_cos = twiddle_half_cos(index3);
    if (mirror3 ^ sweep_round) begin
      ramp_sin = -half_sin;
    end else begin
      ramp_sin = half_sin;
    end
  end

endmodule
