// Peak search
//
// For one root slot the unit reads the delay profile twice, first for its sum S and then window
// by window. The largest entry v of a window (lowest h on a tie) is a detection when 2224 v > S F,
// the mean times F / 16 without a division, and up to ten a pass are reported. Windows detected in
// the first pass are skipped in the second, and for the cancellation the first-pass search runs
// again on the unchanged profile to hand its detections to the cancel unit.

module rbd_peak_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Search request
  input  logic         start,
  input  logic [1:0]   slot,
  input  logic         second_pass,
  input  logic         list_mode,
  input  logic [7:0]   ncs,
  input  logic [7:0]   factor,
  output logic         done,
  output logic         limit,

  // Profile reads
  output logic         search_men,
  output logic [1:0]   search_slot,
  output logic [7:0]   search_addr,
  input  logic [127:0] profile_dout,

  // Detections
  output logic         detect_valid,
  input  logic         detect_ready,
  output logic [4:0]   detect_code,
  output logic [7:0]   detect_offset,
  output logic [31:0]  detect_value,
  output logic [7:0]   detect_hypothesis,
  output logic         detect_lower,
  output logic         detect_upper
);

  localparam int MAX_DETECTIONS = 10;
  localparam int MAX_WINDOWS = 19;
  localparam logic [4:0] LAST_WINDOW = 5'(MAX_WINDOWS - 1);

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    WINDOW,
    SCAN,
    WEIGH,
    TEST,
    REPORT
  } state_t;

  state_t      state;
  logic        unit_clk;
  logic        gate_enable;

  logic [1:0]  current_slot;
  logic        pass_two;
  logic        listing;
  logic        skip;
  logic [7:0]  width;
  logic [7:0]  threshold_factor;

  // Read burst
  logic        reading;
  logic [7:0]  read_addr;
  logic [7:0]  read_end;
  logic        valid1;
  logic        valid2;
  logic        first0;
  logic        first1;
  logic        first2;
  logic        last1;
  logic        last2;
  logic [7:0]  addr1;
  logic [7:0]  addr2;
  logic        burst_first;
  logic [31:0] value;

  // Sum and threshold
  logic [39:0] total;
  logic        sum_done;
  logic        multiply_run;
  logic [1:0]  multiply_digit;
  logic [1:0]  factor_digit;
  logic [47:0] partial;
  logic [47:0] scaled_total;
  logic [8:0]  window_end;
  logic [7:0]  base;
  logic [4:0]  code;
  logic [31:0] maximum;
  logic [7:0]  peak;
  logic [43:0] weighted;
  logic [3:0]  found;
  logic [7:0]  offset;

  // Windows detected in the first pass
  logic [MAX_WINDOWS-1:0] detected [4];
  logic        scaled_clk;
  logic        total_clk;
  logic        maximum_clk;
  logic        maximum_load;

  // Clock gate
  assign gate_enable = start || done || (state != IDLE) || reading || valid1 || valid2;

  rbd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Profile read pipeline, data in the dout register two edges after the address
  assign value = profile_dout[32*current_slot +: 32];
  assign search_slot = current_slot;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_men <= 1'b0;
      search_addr <= 8'd0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      first0 <= 1'b0;
      first1 <= 1'b0;
      first2 <= 1'b0;
      last1 <= 1'b0;
      last2 <= 1'b0;
      addr1 <= 8'd0;
      addr2 <= 8'd0;
    end else begin
      search_men <= reading;
      search_addr <= read_addr;
      valid1 <= search_men;
      valid2 <= valid1;
      first0 <= burst_first;
      first1 <= first0;
      first2 <= first1;
      last1 <= search_men && (search_addr == read_end);
      last2 <= last1;
      addr1 <= search_addr;
      addr2 <= addr1;
    end
  end

  // Skip of a first-pass window
  always_comb begin
    skip = 1'b0;
    for (int c = 0; c < MAX_WINDOWS; c++) begin
      if (code == 5'(c)) begin
        skip = pass_two && detected[current_slot][c];
      end
    end
  end

  // Window arithmetic
  assign window_end = {1'b0, base} + {1'b0, width};
  assign offset = peak - base;

  // Search sequence
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current_slot <= 2'd0;
      pass_two <= 1'b0;
      listing <= 1'b0;
      width <= 8'd0;
      threshold_factor <= 8'd0;
      reading <= 1'b0;
      read_addr <= 8'd0;
      read_end <= 8'd0;
      burst_first <= 1'b0;
      base <= 8'd0;
      code <= 5'd0;
      found <= 4'd0;
      done <= 1'b0;
      limit <= 1'b0;
      detect_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      burst_first <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
            current_slot <= slot;
            pass_two <= second_pass;
            listing <= list_mode;
            width <= ncs;
            threshold_factor <= factor;
            reading <= 1'b1;
            read_addr <= 8'd0;
            read_end <= 8'd138;
            burst_first <= 1'b1;
            base <= 8'd0;
            code <= 5'd0;
            found <= 4'd0;
            limit <= 1'b0;
          end
        end

        SUM: begin
          if (reading) begin
            if (read_addr == read_end) begin
              reading <= 1'b0;
            end else begin
              read_addr <= read_addr + 8'd1;
            end
          end else if (valid2 && last2) begin
            state <= WINDOW;
          end
        end

        WINDOW: begin
          if (window_end > 9'd139) begin
            state <= IDLE;
            done <= 1'b1;
          end else if (skip) begin
            base <= window_end[7:0];
            code <= code + 5'd1;
          end else begin
            state <= SCAN;
            reading <= 1'b1;
            read_addr <= base;
            read_end <= 8'(window_end - 9'd1);
            burst_first <= 1'b1;
          end
        end

        SCAN: begin
          if (reading) begin
            if (read_addr == read_end) begin
              reading <= 1'b0;
            end else begin
              read_addr <= read_addr + 8'd1;
            end
          end else if (valid2 && last2) begin
            state <= WEIGH;
          end
        end

        WEIGH: begin
          state <= TEST;
        end

        TEST: begin
          if ({4'd0, weighted} > scaled_total) begin
            if (found == 4'(MAX_DETECTIONS)) begin
              limit <= 1'b1;
              state <= WINDOW;
              base <= window_end[7:0];
              code <= code + 5'd1;
            end else begin
              state <= REPORT;
              detect_valid <= 1'b1;
            end
          end else begin
            state <= WINDOW;
            base <= window_end[7:0];
            code <= code + 5'd1;
          end
        end

        REPORT: begin
          if (detect_ready) begin
            detect_valid <= 1'b0;
            found <= found + 4'd1;
            state <= WINDOW;
            base <= window_end[7:0];
            code <= code + 5'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Threshold S F, two factor bits a step from the top, in the four cycles after the sum. The
  // first window test comes at least seven cycles after the sum is complete.
  assign sum_done = (state == SUM) && !reading && valid2 && last2;
  assign factor_digit = threshold_factor[2*multiply_digit +: 2];
  assign partial = (factor_digit[1] ? {7'd0, total, 1'b0} : 48'd0) + (factor_digit[0] ? {8'd0, total} : 48'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_run <= 1'b0;
      multiply_digit <= 2'd0;
    end else if (sum_done) begin
      multiply_run <= 1'b1;
      multiply_digit <= 2'd3;
    end else if (multiply_run) begin
      multiply_digit <= multiply_digit - 2'd1;
      if (multiply_digit == 2'd0) begin
        multiply_run <= 1'b0;
      end
    end
  end

  // The threshold, the sum and the window maximum load on gates of their own, in place
  // of hold multiplexers, each open only where the unit's gate is.
  rbd_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (gate_enable && multiply_run),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_total <= ((multiply_digit == 2'd3) ? 48'd0 : {scaled_total[45:0], 2'b00}) + partial;
  end

  // Sum of the profile; the window maximum is a single 32-bit compare. The weighted maximum
  // 2224 v is a registered product, which is ready by the test state.
  assign maximum_load = valid2 && state == SCAN && (first2 || value > maximum);

  rbd_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (gate_enable && valid2 && state == SUM),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  rbd_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (gate_enable && maximum_load),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge total_clk) begin
    if (first2) begin
      total <= {8'd0, value};
    end else begin
      total <= total + {8'd0, value};
    end
  end

  always_ff @(posedge maximum_clk) begin
    maximum <= value;
    peak <= addr2;
  end

  always_ff @(posedge unit_clk) begin
    weighted <= 44'(maximum) * 44'd2224;
  end

  // Detection record fields
  assign detect_code = code;
  assign detect_offset = offset;
  assign detect_value = maximum;

  // Detected windows of the first pass
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        detected[s] <= '0;
      end
    end else begin
      if (state == IDLE && start && !second_pass && !list_mode) begin
        detected[slot] <= '0;
      end
      if (state == REPORT && detect_ready && !pass_two && !listing && code <= LAST_WINDOW) begin
        detected[current_slot][code] <= 1'b1;
      end
    end
  end

  // Neighbours inside the window
  assign detect_hypothesis = peak;
  assign detect_lower = (offset != 8'd0);
  assign detect_upper = ({1'b0, offset} + 9'd2 <= {1'b0, width});

endmodule
