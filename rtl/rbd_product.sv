// Zadoff-Chu product unit
//
// The unit removes the root code from each tone read out of the ranging buffers, P(n) = Y(n) T[k_n],
// with the phase index k_n = r n (n+1) / 2 mod 139 made by two running adders. The tone of the
// pass's set and antenna is selected into a register at E2, beside the code entry read from the
// half table that conjugate symmetry leaves. The complex product takes three real products at E3
// (c (I + Q), Q (c + s) and I (s - c)), and their rounded sums are registered at E4 in one copy
// per pair of lanes. The tone and k_n leave at E2 for the cancellation sweep.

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
  logic [6:0]  fold_next;
  logic        negative_next;
  logic [6:0]  fold;
  logic        negative;
  logic [7:0]  phase2;

  logic signed [11:0] folded_cos;
  logic signed [11:0] folded_sin;
  logic signed [11:0] signed_sin;
  logic signed [11:0] code_cos;
  logic               set_local;
  logic [1:0]         antenna_local;
  logic [95:0]        dout_set;
  logic [23:0]        selected;
  logic [23:0]        sample;
  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic signed [12:0] code_sum;
  logic signed [12:0] code_difference;
  logic signed [12:0] tone_sum;
  logic signed [23:0] common;
  logic signed [23:0] quadrature;
  logic signed [23:0] in_phase;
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

  // E1 phase index, and the index folded into 0 to 69 by T[139 - m] = conj(T[m])
  // Indices from 139 up read as zero in the full table, so they take the spare entry 70.
  always_comb begin
    if (phase_index < 8'd70) begin
      fold_next = phase_index[6:0];
      negative_next = 1'b0;
    end else if (phase_index < 8'd139) begin
      fold_next = 7'(8'd139 - phase_index);
      negative_next = 1'b1;
    end else begin
      fold_next = 7'd70;
      negative_next = 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    phase1 <= phase_index;
    fold <= fold_next;
    negative <= negative_next;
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

  // E2 set and antenna select, code entry and the operand sums
  // The multipliers take their own copy of the selected tone, so that the copy for the cancel
  // unit can be placed apart from them.
  assign dout_set = set_local ? dout_b : dout_a;
  assign selected = dout_set[24*antenna_local +: 24];

  // Folded indices 71 to 127 never occur, so the table is left free there for synthesis.
  always_comb begin
    folded_cos = 'x;
    folded_sin = 'x;
    if (fold < 7'd70) begin
      folded_cos = twiddle_cos({1'b0, fold});
      folded_sin = twiddle_sin({1'b0, fold});
    end else if (fold == 7'd70) begin
      folded_cos = 12'sd0;
      folded_sin = 12'sd0;
    end
  end

  assign signed_sin = negative ? -folded_sin : folded_sin;

  always_ff @(posedge unit_clk) begin
    sample <= selected;
    tone <= selected;
    code_cos <= folded_cos;
    code_sum <= 13'(folded_cos) + 13'(signed_sin);
    code_difference <= 13'(signed_sin) - 13'(folded_cos);
    tone_sum <= 13'(signed'(selected[23:12])) + 13'(signed'(selected[11:0]));
    phase2 <= phase1;
  end

  assign zc_phase = phase2;
  assign tone_i = sample[23:12];
  assign tone_q = sample[11:0];

  // E3 real products, whose sums give I c - Q s and I s + Q c exactly
  always_ff @(posedge unit_clk) begin
    common <= tone_sum * code_cos;
    quadrature <= tone_q * code_sum;
    in_phase <= tone_i * code_difference;
  end

  // E4 sums, rounding and the copies
  assign partial_re = common - quadrature;
  assign partial_im = common + in_phase;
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
