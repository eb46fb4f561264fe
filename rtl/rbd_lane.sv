// Correlator lane
//
// The lane tests one delay hypothesis h per round: it turns the broadcast product P(n) by the
// phase ramp T[n h mod 139] and sums the 139 terms into C(h). In a cancellation sweep the same
// multiplier rebuilds the lane's code from its stored amplitude A and the conjugate table entry
// at (k_n + n h) mod 139, and the rebuilt sample goes to the cancel unit. The table holds
// entries 0 to 69 and reads T[139 - m] as the conjugate of T[m], so the index is folded at E3
// and the sine takes its sign at E4, beside the product copy. Each output's two real products
// and its rounding are summed in one tree and registered at E5, the term is held at E6, and the
// accumulator follows at E7.

module rbd_lane
  import rbd_twiddle_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Mode of the current round
  input  logic        mode_list,
  input  logic        mode_sweep,

  // Tone step at E2
  input  logic        step_valid,
  input  logic        step_first,
  input  logic        step_last,
  input  logic [7:0]  round_base,
  input  logic [7:0]  zc_phase,

  // Product copy at E4, {P_re, P_im}
  input  logic [27:0] product,

  // Cancellation entry and amplitude loads
  input  logic        entry_load,
  input  logic [3:0]  entry_lane,
  input  logic [7:0]  entry_hypothesis,
  input  logic        entry_active,
  input  logic        amplitude_load,
  input  logic [3:0]  amplitude_lane,
  input  logic [27:0] amplitude,

  // Correlation {C_re, C_im}, held from the round's last tone
  output logic [47:0] result,

  // Rebuilt sample at E6, {R_re, R_im}, zero when the lane holds no entry
  output logic [29:0] rebuilt
);

  localparam logic [3:0] LANE_NUMBER = 4'(INDEX);

  logic        list_round;
  logic        sweep_round;
  logic        entry_mine;
  logic        amplitude_mine;
  logic        lane_clk;
  logic        gate_enable;
  logic        accumulator_clk;
  logic        accumulator_enable;
  logic        result_clk;
  logic        result_enable;
  logic        hypothesis_clk;
  logic        phase_clk;

  logic [7:0]  hypothesis;
  logic        active;
  logic [7:0]  phase;
  logic [8:0]  base_sum;
  logic [7:0]  hypothesis_next;
  logic        active_next;
  logic        step_go;
  logic [7:0]  ramp_index;
  logic [8:0]  phase_sum;
  logic [7:0]  phase_next;
  logic [8:0]  sweep_sum;
  logic [7:0]  table_index;
  logic        table_mirror;
  logic [6:0]  table_half_index;

  logic [6:0]  index3;
  logic        mirror3;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        valid6;
  logic        first3;
  logic        first4;
  logic        first5;
  logic        first6;
  logic        last3;
  logic        last4;
  logic        last5;
  logic        last6;

  logic signed [11:0] ramp_cos;
  logic signed [11:0] ramp_sin;
  logic signed [13:0] operand_re;
  logic signed [13:0] operand_im;
  logic signed [11:0] half_sin;
  logic signed [25:0] partial_re;
  logic signed [25:0] partial_im;
  logic signed [14:0] rounded_re;
  logic signed [14:0] rounded_im;
  logic signed [14:0] term_re;
  logic signed [14:0] term_im;
  logic signed [23:0] accumulator_re;
  logic signed [23:0] accumulator_im;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  assign entry_mine = entry_load && (entry_lane == LANE_NUMBER);
  assign amplitude_mine = amplitude_load && (amplitude_lane == LANE_NUMBER);

  // Local copies of the mode, to keep the broadcast off the multiplier path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_round <= 1'b0;
      sweep_round <= 1'b0;
    end else begin
      list_round <= mode_list;
      sweep_round <= mode_sweep;
    end
  end

  // Hypothesis of the round
  assign base_sum = {1'b0, round_base} + 9'(INDEX);
  assign hypothesis_next = (step_first && !list_round) ? base_sum[7:0] : hypothesis;
  assign active_next = (step_first && !list_round) ? (base_sum < 9'd139) : active;
  assign step_go = step_valid && (step_first ? active_next : active);

  // Phase accumulator, m(n) = n h mod 139
  assign ramp_index = step_first ? 8'd0 : phase;
  assign phase_sum = {1'b0, ramp_index} + {1'b0, hypothesis_next};
  assign phase_next = (phase_sum >= 9'd139) ? 8'(phase_sum - 9'd139) : phase_sum[7:0];

  // Sweep index (k + m) mod 139
  assign sweep_sum = {1'b0, zc_phase} + {1'b0, ramp_index};

  always_comb begin
    if (!sweep_round) begin
      table_index = ramp_index;
    end else if (sweep_sum >= 9'd139) begin
      table_index = 8'(sweep_sum - 9'd139);
    end else begin
      table_index = sweep_sum[7:0];
    end
  end

  // Fold about m = 69.5
  assign table_mirror = table_index > 8'd69;
  assign table_half_index = table_mirror ? 7'(8'd139 - table_index) : table_index[6:0];

  // Clock gate
  assign gate_enable = step_go || valid3 || valid4 || valid5 || valid6 || entry_mine
                       || amplitude_mine || (step_valid && step_first);

  rbd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Hypothesis and phase, each on a gate of its own in place of hold multiplexers
  rbd_clock_gate u_hypothesis_gate (
    .clk         (clk),
    .enable      (entry_mine || (step_valid && step_first)),
    .test_enable (scan_en),
    .gated_clk   (hypothesis_clk)
  );

  rbd_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (step_go),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge hypothesis_clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis <= 8'd0;
      active <= 1'b0;
    end else if (entry_mine) begin
      hypothesis <= entry_hypothesis;
      active <= entry_active;
    end else begin
      hypothesis <= hypothesis_next;
      active <= active_next;
    end
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 8'd0;
    end else begin
      phase <= phase_next;
    end
  end

  // Step pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      first3 <= 1'b0;
      first4 <= 1'b0;
      first5 <= 1'b0;
      first6 <= 1'b0;
      last3 <= 1'b0;
      last4 <= 1'b0;
      last5 <= 1'b0;
      last6 <= 1'b0;
    end else begin
      valid3 <= step_go;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      first3 <= step_first;
      first4 <= first3;
      first5 <= first4;
      first6 <= first5;
      last3 <= step_last;
      last4 <= last3;
      last5 <= last4;
      last6 <= last5;
    end
  end

  // E3 folded table index
  always_ff @(posedge lane_clk) begin
    index3 <= table_half_index;
    mirror3 <= table_mirror;
  end

  // E4 twiddle
  // A mirrored entry and the sweep's conjugate each negate the sine, and together cancel.
  // No sine entry is -2048, so the negation never wraps (the table generator checks it).
  assign half_sin = twiddle_half_sin(index3);

  always_ff @(posedge lane_clk) begin
    ramp_cos <= twiddle_half_cos(index3);
    if (mirror3 ^ sweep_round) begin
      ramp_sin <= -half_sin;
    end else begin
      ramp_sin <= half_sin;
    end
  end

  // E5 complex product, rounded
  // The sums are taken at the products' full 26 bits before the rounding, as two separate
  // stages would take them, so the terms are exactly those of the reference model.
  assign operand_re = sweep_round ? accumulator_re[13:0] : product[27:14];
  assign operand_im = sweep_round ? accumulator_im[13:0] : product[13:0];
  assign partial_re = operand_re * ramp_cos - operand_im * ramp_sin + 26'sd1024;
  assign partial_im = operand_re * ramp_sin + operand_im * ramp_cos + 26'sd1024;

  always_ff @(posedge lane_clk) begin
    rounded_re <= 15'(partial_re >>> 11);
    rounded_im <= 15'(partial_im >>> 11);
  end

  // E6 term
  always_ff @(posedge lane_clk) begin
    term_re <= rounded_re;
    term_im <= rounded_im;
  end

  // E7 accumulator; it holds the amplitude between the amplitude round and the sweep
  assign sum_re = (first6 ? 24'sd0 : accumulator_re) + 24'(term_re);
  assign sum_im = (first6 ? 24'sd0 : accumulator_im) + 24'(term_im);
  assign accumulator_enable = amplitude_mine || (valid6 && !sweep_round);
  assign result_enable = valid6 && last6 && !sweep_round;

  // The accumulator and the result load on gates of their own, in place of hold multiplexers.
  rbd_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  rbd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (amplitude_mine) begin
      accumulator_re <= 24'(signed'(amplitude[27:14]));
      accumulator_im <= 24'(signed'(amplitude[13:0]));
    end else begin
      accumulator_re <= sum_re;
      accumulator_im <= sum_im;
    end
  end

  always_ff @(posedge result_clk) begin
    result <= {sum_re, sum_im};
  end

  // Rebuilt sample
  assign rebuilt = active ? {term_re, term_im} : 30'd0;

endmodule
