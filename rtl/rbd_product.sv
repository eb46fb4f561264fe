// Zadoff-Chu product unit
//
// The unit removes the root code from each tone read out of the ranging buffers, P(n) = Y(n) T[k_n],
// with the phase index k_n = r n (n+1) / 2 mod 139 made by two running adders. The tone of the
// pass's set and antenna is selected into a register at E2, beside the code entry. The four real
// products are registered at E3, and their rounded sums at E4 in one copy per pair of lanes. The
// tone and k_n leave at E2 for the cancellation sweep.

module rbd_product
  import rbd_twiddle_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   active,

  // Tone step, aligned with the buffer address register
  input  logic                   step_valid,
  input  logic                   step_first,
  input  logic                   step_last,

  // Pass settings
  input  logic [7:0]             root,
  input  logic                   set_select,
  input  logic [1:0]             antenna,

  // Buffer data-out registers, {23, 01} of each set
  input  logic [95:0]            dout_a,
  input  logic [95:0]            dout_b,

  // Step and tone at E2
  output logic                   lane_valid,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic [7:0]             zc_phase,
  output logic [23:0]            tone,

  // Product copies at E4, {P_re, P_im} each
  output logic [COPIES*28-1:0]   product
);

  logic        unit_clk;

  logic        valid0;
  logic        first0;
  logic        last0;
  logic        valid1;
  logic        first1;
  logic        last1;
  logic [7:0]  phase;
  logic [7:0]  increment;
  logic [7:0]  phase_index;
  logic [8:0]  phase_sum;
  logic [8:0]  increment_sum;
  logic [7:0]  phase_next;
  logic [7:0]  increment_next;
  logic [7:0]  phase1;
  logic [7:0]  phase2;

  logic signed [11:0] code_cos;
  logic signed [11:0] code_sin;
  logic               set_local;
  logic [1:0]         antenna_local;
  logic [95:0]        dout_set;
  logic [23:0]        selected;
  logic [23:0]        sample;
  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic               code_mirror;
  logic [6:0]         code_index;
  logic signed [11:0] half_sin;
  logic signed [23:0] cos_i;
  logic signed [23:0] sin_q;
  logic signed [23:0] sin_i;
  logic signed [23:0] cos_q;
  logic signed [23:0] partial_re;
  logic signed [23:0] partial_im;
  logic signed [13:0] product_re;
  logic signed [13:0] product_im;

  // Clock gate
  rbd_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Step pipeline to E2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      first0 <= 1'b0;
      last0 <= 1'b0;
      valid1 <= 1'b0;
      first1 <= 1'b0;
      last1 <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      valid0 <= step_valid;
      first0 <= step_first;
      last0 <= step_last;
      valid1 <= valid0;
      first1 <= first0;
      last1 <= last0;
      lane_valid <= valid1;
      lane_first <= first1;
      lane_last <= last1;
    end
  end

  // Phase index, k(n+1) = k(n) + d(n) and d(n+1) = d(n) + r, both mod 139
  assign phase_index = first0 ? 8'd0 : phase;
  assign phase_sum = first0 ? {1'b0, root} : {1'b0, phase} + {1'b0, increment};
  assign increment_sum = first0 ? {1'b0, root} + {1'b0, root} : {1'b0, increment} + {1'b0, root};
  assign phase_next = (phase_sum >= 9'd139) ? 8'(phase_sum - 9'd139) : phase_sum[7:0];
  assign increment_next = (increment_sum >= 9'd139) ? 8'(increment_sum - 9'd139) : increment_sum[7:0];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 8'd0;
      increment <= 8'd0;
    end else if (valid0) begin
      phase <= phase_next;
      increment <= increment_next;
    end
  end

  // E1 phase index
  always_ff @(posedge unit_clk) begin
    phase1 <= phase_index;
  end

  // Local copies of the pass settings, which change only between passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_local <= 1'b0;
      antenna_local <= 2'd0;
    end else begin
      set_local <= set_select;
      antenna_local <= antenna;
    end
  end

  // E2 set and antenna select, code entry
  // The multipliers take their own copy of the selected tone, so that the copy for the cancel
  // unit can be placed apart from them.
  assign dout_set = set_local ? dout_b : dout_a;
  assign selected = dout_set[24*antenna_local +: 24];

  assign code_mirror = phase1 > 8'd69;
  assign code_index = code_mirror ? 7'(8'd139 - phase1) : phase1[6:0];
  assign half_sin = twiddle_half_sin(code_index);

  always_ff @(posedge unit_clk) begin
    sample <= selected;
    tone <= selected;
    code_cos <= twiddle_half_cos(code_index);
    code_sin <= code_mirror ? -half_sin : half_sin;
    phase2 <= phase1;
  end

  assign zc_phase = phase2;
  assign tone_i = sample[23:12];
  assign tone_q = sample[11:0];

  // E3 real products
  always_ff @(posedge unit_clk) begin
    cos_i <= tone_i * code_cos;
    sin_q <= tone_q * code_sin;
    sin_i <= tone_i * code_sin;
    cos_q <= tone_q * code_cos;
  end

  // E4 sums, rounding and the copies
  assign partial_re = cos_i - sin_q;
  assign partial_im = sin_i + cos_q;
  assign product_re = 14'((partial_re + 24'sd1024) >>> 11);
  assign product_im = 14'((partial_im + 24'sd1024) >>> 11);

  // Each copy is kept as a register of its own so that synthesis does not merge them
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) logic [27:0] copy;

    always_ff @(posedge unit_clk) begin
      copy <= {product_re, product_im};
    end

    assign product[28*c +: 28] = copy;
  end

endmodule
