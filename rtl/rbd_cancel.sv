// Cancellation unit
//
// The unit takes a slot's first-pass detections from the peak search as it finds them again,
// expands each into cancellation entries (h, then h - 1 and h + 1 inside the window) and loads
// them into the lanes in groups of LANES. After an amplitude
// round it turns each lane's correlation into the amplitude A = (C K + 2^19) >>> 20 and stores it
// back in that lane. In the sweep it sums the lanes' rebuilt samples at E7, subtracts the sum from
// the stored tone with saturation at E9 and writes the antenna's 24 bits back under the bit mask
// from the write data register at E11.

module rbd_cancel
  import rbd_twiddle_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 active,

  // Commands
  input  logic                 slot_start,
  input  logic                 group_load,
  input  logic                 amplitude_start,
  input  logic                 sweep_start,
  input  logic                 sweep,
  output logic                 busy,
  output logic                 list_known,
  output logic                 list_end,
  output logic [3:0]           group_size,

  // Detections of the repeated first-pass search
  input  logic                 detect_valid,
  input  logic [7:0]           detect_hypothesis,
  input  logic                 detect_lower,
  input  logic                 detect_upper,
  input  logic                 search_done,
  output logic                 detect_take,

  // Lane loads
  output logic                 entry_load,
  output logic [3:0]           entry_lane,
  output logic [7:0]           entry_hypothesis,
  output logic                 entry_active,
  output logic                 amplitude_load,
  output logic [3:0]           amplitude_lane,
  output logic [27:0]          amplitude,
  input  logic [LANES*48-1:0]  results,

  // Sweep, step and tone at E2 and the lanes' samples at E6
  input  logic                 lane_valid,
  input  logic [23:0]          tone,
  input  logic [LANES*30-1:0]  rebuilt,

  // Buffer write
  output logic                 write_men,
  output logic [7:0]           write_addr,
  output logic [23:0]          write_data
);

  localparam logic [3:0] LANE_COUNT = 4'(LANES);
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int SUM_WIDTH = 16 + $clog2(PAIRS);
  localparam logic signed [13:0] AMPLITUDE_MAX = 14'sd8191;
  localparam logic signed [13:0] AMPLITUDE_MIN = -14'sd8192;

  logic        unit_clk;

  // Entry expansion
  logic        loading;
  logic        held;
  logic [7:0]  held_hypothesis;
  logic        held_lower;
  logic        held_upper;
  logic        finished;
  logic [1:0]  neighbour;
  logic [3:0]  fill_lane;
  logic        group_full;
  logic        neighbour_used;
  logic [7:0]  neighbour_hypothesis;

  // Amplitude
  logic        converting;
  logic [3:0]  convert_lane;
  logic        selected_valid;
  logic [3:0]  selected_lane;
  logic signed [23:0] selected_re;
  logic signed [23:0] selected_im;
  logic        scaled_valid;
  logic [3:0]  scaled_lane;
  logic signed [37:0] scaled_re;
  logic signed [37:0] scaled_im;
  logic [47:0] lane_result;

  // Sweep
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        valid6;
  logic        valid7;
  logic        valid8;
  logic        valid9;
  logic        valid10;
  logic        valid11;
  logic [23:0] saturated;
  logic signed [SUM_WIDTH-1:0] lanes_re;
  logic signed [SUM_WIDTH-1:0] lanes_im;
  logic signed [SUM_WIDTH-1:0] rebuilt_re;
  logic signed [SUM_WIDTH-1:0] rebuilt_im;
  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [19:0] difference_re;
  logic signed [19:0] difference_im;
  logic [7:0]  tone_index;
  logic        tone_clk;
  logic        saturated_clk;
  logic        write_clk;

  // Clock gate
  rbd_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Amplitude rounding and saturation of the scaled correlation C K
  function automatic logic [13:0] round_amplitude(input logic signed [37:0] scaled);
    logic signed [37:0] rounded;
    rounded = (scaled + (38'sd1 <<< (AMPLITUDE_SHIFT - 1))) >>> AMPLITUDE_SHIFT;
    if (rounded > 38'(AMPLITUDE_MAX)) begin
      round_amplitude = AMPLITUDE_MAX;
    end else if (rounded < 38'(AMPLITUDE_MIN)) begin
      round_amplitude = AMPLITUDE_MIN;
    end else begin
      round_amplitude = rounded[13:0];
    end
  endfunction

  function automatic logic [11:0] saturate(input logic signed [19:0] difference);
    if (difference > 20'sd2047) begin
      saturate = 12'h7FF;
    end else if (difference < -20'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = difference[11:0];
    end
  endfunction

  // Entry of the held detection: the detection, then its lower and upper neighbour where they lie
  // in the window
  always_comb begin
    case (neighbour)
      2'd1: begin
        neighbour_used = held_lower;
        neighbour_hypothesis = held_hypothesis - 8'd1;
      end
      2'd2: begin
        neighbour_used = held_upper;
        neighbour_hypothesis = held_hypothesis + 8'd1;
      end
      default: begin
        neighbour_used = 1'b1;
        neighbour_hypothesis = held_hypothesis;
      end
    endcase
  end

  assign group_full = (fill_lane == LANE_COUNT);
  assign detect_take = loading && !group_full && !held && detect_valid;
  assign list_known = held || detect_valid || finished;
  assign list_end = finished && !held && !detect_valid;

  // Group loading, one lane per entry and inactive entries once the list has ended
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      held <= 1'b0;
      held_hypothesis <= 8'd0;
      held_lower <= 1'b0;
      held_upper <= 1'b0;
      finished <= 1'b0;
      neighbour <= 2'd0;
      fill_lane <= 4'd0;
      group_size <= 4'd0;
      entry_load <= 1'b0;
      entry_lane <= 4'd0;
      entry_hypothesis <= 8'd0;
      entry_active <= 1'b0;
    end else begin
      entry_load <= 1'b0;
      if (search_done) begin
        finished <= 1'b1;
      end
      if (slot_start) begin
        held <= 1'b0;
        finished <= 1'b0;
        group_size <= 4'd0;
      end else if (group_load) begin
        loading <= 1'b1;
        fill_lane <= 4'd0;
        group_size <= 4'd0;
      end else if (loading) begin
        if (group_full) begin
          loading <= 1'b0;
        end else if (held) begin
          if (neighbour == 2'd2) begin
            held <= 1'b0;
          end
          neighbour <= neighbour + 2'd1;
          if (neighbour_used) begin
            entry_load <= 1'b1;
            entry_lane <= fill_lane;
            entry_hypothesis <= neighbour_hypothesis;
            entry_active <= 1'b1;
            fill_lane <= fill_lane + 4'd1;
            group_size <= group_size + 4'd1;
          end
        end else if (detect_valid) begin
          held <= 1'b1;
          held_hypothesis <= detect_hypothesis;
          held_lower <= detect_lower;
          held_upper <= detect_upper;
          neighbour <= 2'd0;
        end else if (finished) begin
          entry_load <= 1'b1;
          entry_lane <= fill_lane;
          entry_active <= 1'b0;
          fill_lane <= fill_lane + 4'd1;
        end
      end
    end
  end

  // Amplitude conversion, one lane per cycle
  always_comb begin
    lane_result = results[47:0];
    for (int l = 1; l < LANES; l++) begin
      if (convert_lane == 4'(l)) begin
        lane_result = results[48*l +: 48];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      converting <= 1'b0;
      convert_lane <= 4'd0;
      selected_valid <= 1'b0;
      selected_lane <= 4'd0;
      scaled_valid <= 1'b0;
      scaled_lane <= 4'd0;
      amplitude_load <= 1'b0;
      amplitude_lane <= 4'd0;
    end else begin
      if (amplitude_start) begin
        converting <= (group_size != 4'd0);
        convert_lane <= 4'd0;
      end else if (converting) begin
        if (convert_lane == group_size - 4'd1) begin
          converting <= 1'b0;
        end
        convert_lane <= convert_lane + 4'd1;
      end
      selected_valid <= converting;
      selected_lane <= convert_lane;
      scaled_valid <= selected_valid;
      scaled_lane <= selected_lane;
      amplitude_load <= scaled_valid;
      amplitude_lane <= scaled_lane;
    end
  end

  always_ff @(posedge unit_clk) begin
    selected_re <= lane_result[47:24];
    selected_im <= lane_result[23:0];
    scaled_re <= 38'(selected_re) * 38'(AMPLITUDE_K);
    scaled_im <= 38'(selected_im) * 38'(AMPLITUDE_K);
    amplitude <= {round_amplitude(scaled_re), round_amplitude(scaled_im)};
  end

  assign busy = loading || converting || selected_valid || scaled_valid || amplitude_load || valid3
                || valid4 || valid5 || valid6 || valid7 || valid8 || valid9 || valid10 || valid11
                || write_men;

  // Sweep: sum of the lanes at E7 and again at E8, saturated difference at E9, write data at E11
  // and the write command a cycle later. The tone of a step is read four cycles after the step, and
  // the product unit still holds it at E7, where it is taken.
  // The tone, the saturated difference and the write data load on gates of their own, in
  // place of hold multiplexers, each open only where the unit's gate is.
  rbd_clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (active && valid6),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    tone_i <= tone[23:12];
    tone_q <= tone[11:0];
  end

  always_comb begin
    rebuilt_re = '0;
    rebuilt_im = '0;
    for (int l = 0; l < LANES; l++) begin
      rebuilt_re = rebuilt_re + SUM_WIDTH'(signed'(rebuilt[30*l+15 +: 15]));
      rebuilt_im = rebuilt_im + SUM_WIDTH'(signed'(rebuilt[30*l +: 15]));
    end
  end

  // The two sum registers load on every edge. Only the subtraction at E9 reads them, two edges
  // after valid6, so an enable would change nothing that is seen.
  always_ff @(posedge unit_clk) begin
    lanes_re <= rebuilt_re;
    lanes_im <= rebuilt_im;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      valid10 <= 1'b0;
      valid11 <= 1'b0;
      write_men <= 1'b0;
      write_addr <= 8'd0;
      tone_index <= 8'd0;
    end else begin
      valid3 <= lane_valid && sweep;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
      valid9 <= valid8;
      valid10 <= valid9;
      valid11 <= valid10;
      write_men <= valid11;
      if (sweep_start) begin
        tone_index <= 8'd2;
      end else if (valid11) begin
        tone_index <= tone_index + 8'd1;
      end
      write_addr <= tone_index;
    end
  end

  assign difference_re = 20'(tone_i) - 20'(sum_re);
  assign difference_im = 20'(tone_q) - 20'(sum_im);

  // The write data register is kept apart from the subtraction so that it can sit by the buffers.
  // It loads two cycles after the saturated difference, which keeps the writes in the cycles
  // between reads, a cycle ahead of the write command, and holds for the two cycles of a step.
  always_ff @(posedge unit_clk) begin
    sum_re <= lanes_re;
    sum_im <= lanes_im;
  end

  rbd_clock_gate u_saturated_gate (
    .clk         (clk),
    .enable      (active && valid8),
    .test_enable (scan_en),
    .gated_clk   (saturated_clk)
  );

  rbd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (active && valid10),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge saturated_clk) begin
    saturated[23:12] <= saturate(difference_re);
    saturated[11:0] <= saturate(difference_im);
  end

  always_ff @(posedge write_clk) begin
    write_data <= saturated;
  end

endmodule
