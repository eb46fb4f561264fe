// Bandwidth request decoder, one BR half at a time.
// It reads the stored tiles in three sweeps: the first computes every preamble
// energy E(p), their sum and the strongest p, the second recomputes E(p) and counts
// those above the threshold, and the third scores the Walsh codes of the three
// message groups. Four complex accumulators (one per antenna) take one buffer word a
// cycle, and one squarer turns each finished correlation into energy, eight values
// per group, so the short message groups are issued at half rate. The squarer
// registers three partial products of the operand's halves before their sum.

module rbd_request_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  cfg_br_scale,
  input  logic [7:0]  cfg_br_factor,

  input  logic        br_load,
  input  logic        br_load_half,
  input  logic [7:0]  br_load_tag,
  input  logic        br_full,
  input  logic        br_full_half,
  output logic [1:0]  br_release,

  output logic        dec_men,
  output logic [7:0]  dec_addr,
  input  logic        dec_stall,
  input  logic [95:0] dec_dout,

  output logic        brec_valid,
  input  logic        brec_ready,
  output logic [63:0] brec_data,

  output logic        busy,
  input  logic        bist_hold,
  output logic        idle
);

  localparam logic [1:0] PHASE_ENERGY = 2'd0;
  localparam logic [1:0] PHASE_COUNT = 2'd1;
  localparam logic [1:0] PHASE_MESSAGE = 2'd2;

  // Quadratic residues mod 23, bit d set for residue d
  localparam logic [31:0] RESIDUES = 32'b0000_0000_0000_0101_0011_0011_0101_1110;

  // Configuration shadows, one per half
  logic [4:0]  shadow_scale [2];
  logic [7:0]  shadow_factor [2];
  logic [7:0]  shadow_tag [2];
  logic        shadow_clk;

  rbd_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (br_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        shadow_scale[h] <= 5'd0;
        shadow_factor[h] <= 8'd0;
        shadow_tag[h] <= 8'd0;
      end
    end else begin
      shadow_scale[br_load_half] <= cfg_br_scale;
      shadow_factor[br_load_half] <= cfg_br_factor;
      shadow_tag[br_load_half] <= br_load_tag;
    end
  end

  // Full halves, oldest first
  logic [1:0]  pending;
  logic        older;
  logic        start;
  logic        start_half;
  logic        half;
  logic        issue_active;
  logic        finish;
  logic        record_load;
  logic [4:0]  scale;
  logic [7:0]  factor;
  logic [7:0]  tag;

  assign start_half = (pending == 2'b11) ? older : pending[1];
  assign start = ~busy & (pending != 2'b00) & ~bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      older <= 1'b0;
      half <= 1'b0;
      busy <= 1'b0;
      br_release <= 2'b00;
    end else begin
      if (br_full) begin
        pending[br_full_half] <= 1'b1;
        if (pending[~br_full_half] && !(start && (start_half != br_full_half))) begin
          older <= ~br_full_half;
        end
      end
      if (start) begin
        pending[start_half] <= 1'b0;
        half <= start_half;
        busy <= 1'b1;
      end else if (record_load) begin
        busy <= 1'b0;
      end
      br_release <= finish ? (2'b01 << half) : 2'b00;
    end
  end

  // Working copy of the half's configuration, since the half may refill before its record leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 5'd0;
      factor <= 8'd0;
      tag <= 8'd0;
    end else if (start) begin
      scale <= shadow_scale[start_half];
      factor <= shadow_factor[start_half];
      tag <= shadow_tag[start_half];
    end
  end

  // Read issue: phase, item, tile, position
  logic [1:0]  phase;
  logic [4:0]  item;
  logic [1:0]  tile;
  logic [6:0]  tile_base;
  logic [4:0]  position;
  logic        issued;
  logic        last_position;
  logic        last_tile;
  logic        last_item;
  logic [6:0]  offset;
  logic        paley_negative;
  logic        walsh_negative;
  logic [4:0]  residue_index;
  logic        issue_negative;
  logic        issue_first;
  logic        issue_last;
  logic        issue_item_start;
  logic        issue_item_end;
  logic [2:0]  pause;

  assign issued = dec_men & ~dec_stall;
  assign last_position = (phase == PHASE_MESSAGE) ? (position == 5'd3) : (position == 5'd23);
  assign last_tile = tile == 2'd2;
  assign last_item = (phase == PHASE_MESSAGE) ? (item == 5'd11) : (item == 5'd23);

  // Preamble index j sits at tile beat j, or j + 12 past the message symbols;
  // message tone m of group g sits at tile beat 12 + m.
  always_comb begin
    if (phase == PHASE_MESSAGE) begin
      offset = 7'd12 + {2'd0, item[3:2], position[1:0]};
    end else if (position >= 5'd12) begin
      offset = {2'd0, position} + 7'd12;
    end else begin
      offset = {2'd0, position};
    end
  end

  // Paley row p, column j: +1 in row 0, -1 in column 0, +1 on the diagonal,
  // else the quadratic character of j - p mod 23
  always_comb begin
    residue_index = (position >= item) ? (position - item) : (position + 5'd23 - item);
    if (item == 5'd0) begin
      paley_negative = 1'b0;
    end else if (position == 5'd0) begin
      paley_negative = 1'b1;
    end else if (position == item) begin
      paley_negative = 1'b0;
    end else begin
      paley_negative = ~RESIDUES[residue_index];
    end
  end

  assign walsh_negative = (item[0] & position[0]) ^ (item[1] & position[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      dec_men <= 1'b0;
      dec_addr <= 8'd0;
      phase <= PHASE_ENERGY;
      item <= 5'd0;
      tile <= 2'd0;
      tile_base <= 7'd0;
      position <= 5'd0;
      issue_negative <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_item_start <= 1'b0;
      issue_item_end <= 1'b0;
      pause <= 3'd0;
    end else begin
      if (start) begin
        issue_active <= 1'b1;
        phase <= PHASE_ENERGY;
        item <= 5'd0;
        tile <= 2'd0;
        tile_base <= 7'd0;
        position <= 5'd0;
      end else if (issue_active && !(dec_men && dec_stall) && (pause == 3'd0)) begin
        if (!last_position) begin
          position <= position + 5'd1;
        end else begin
          position <= 5'd0;
          if (!last_tile) begin
            tile <= tile + 2'd1;
            tile_base <= tile_base + 7'd36;
          end else begin
            tile <= 2'd0;
            tile_base <= 7'd0;
            if (!last_item) begin
              item <= item + 5'd1;
            end else if (phase != PHASE_MESSAGE) begin
              item <= 5'd0;
              phase <= phase + 2'd1;
            end else begin
              issue_active <= 1'b0;
            end
          end
        end
      end

      // Address register, held while a tone write takes the port
      // A message group takes eight squarer cycles for its four reads, so four idle
      // cycles follow the last read of each group before or in the message sweep.
      if (!(dec_men && dec_stall)) begin
        if (pause != 3'd0) begin
          dec_men <= 1'b0;
          pause <= pause - 3'd1;
        end else begin
          dec_men <= issue_active & ~start;
          dec_addr <= {half, tile_base + offset};
          issue_negative <= (phase == PHASE_MESSAGE) ? walsh_negative : paley_negative;
          issue_first <= position == 5'd0;
          issue_last <= last_position;
          issue_item_start <= tile == 2'd0;
          issue_item_end <= last_tile & last_position;
          if (issue_active && !start && last_position && ((phase == PHASE_MESSAGE) || (phase == PHASE_COUNT && last_item && last_tile))) begin
            pause <= 3'd4;
          end
        end
      end
    end
  end

  // Read pipeline, data two edges after the read
  logic       read_valid;
  logic       data_valid;
  logic [3:0] read_tags;
  logic [3:0] data_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      read_tags <= 4'd0;
      data_tags <= 4'd0;
    end else begin
      read_valid <= issued;
      read_tags <= {issue_negative, issue_first, issue_last, issue_item_start};
      data_valid <= read_valid;
      data_tags <= read_tags;
    end
  end

  logic read_item_end;
  logic data_item_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_item_end <= 1'b0;
      data_item_end <= 1'b0;
    end else begin
      read_item_end <= issue_item_end;
      data_item_end <= read_item_end;
    end
  end

  // Correlation accumulators, one complex value per antenna
  logic               data_negative;
  logic               data_first;
  logic               data_last;
  logic               data_item_start;
  logic signed [16:0] sum_re [4];
  logic signed [16:0] sum_im [4];
  logic signed [16:0] accumulator_re [4];
  logic signed [16:0] accumulator_im [4];
  logic signed [16:0] held_re [4];
  logic signed [16:0] held_im [4];
  logic               accumulate_clk;
  logic               hold_clk;
  logic               hold_load;

  assign data_negative = data_tags[3];
  assign data_first = data_tags[2];
  assign data_last = data_tags[1];
  assign data_item_start = data_tags[0];
  assign hold_load = data_valid & data_last;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic signed [16:0] tone_re;
      logic signed [16:0] tone_im;
      logic signed [16:0] base_re;
      logic signed [16:0] base_im;
      tone_re = 17'(signed'(dec_dout[24*a+12 +: 12]));
      tone_im = 17'(signed'(dec_dout[24*a +: 12]));
      base_re = data_first ? 17'sd0 : accumulator_re[a];
      base_im = data_first ? 17'sd0 : accumulator_im[a];
      sum_re[a] = data_negative ? (base_re - tone_re) : (base_re + tone_re);
      sum_im[a] = data_negative ? (base_im - tone_im) : (base_im + tone_im);
    end
  end

  rbd_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  rbd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int a = 0; a < 4; a++) begin
      accumulator_re[a] <= sum_re[a];
      accumulator_im[a] <= sum_im[a];
    end
  end

  // Finished correlations wait here while the squarers take one antenna a cycle
  always_ff @(posedge hold_clk) begin
    for (int a = 0; a < 4; a++) begin
      held_re[a] <= sum_re[a];
      held_im[a] <= sum_im[a];
    end
  end

  // Squarer, one real or imaginary part a cycle
  logic               square_run;
  logic [2:0]         square_step;
  logic               held_item_start;
  logic               held_item_end;
  logic               operand_valid;
  logic               operand_item_start;
  logic               operand_item_end;
  logic signed [16:0] operand;
  logic               part_valid;
  logic               part_item_start;
  logic               part_item_end;
  logic signed [7:0]  operand_high;
  logic        [8:0]  operand_low;
  logic signed [15:0] part_high;
  logic signed [17:0] part_cross;
  logic        [17:0] part_low;
  logic               product_valid;
  logic               product_item_start;
  logic               product_item_end;
  logic [31:0]        product;
  logic [31:0]        square;
  logic               square_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_run <= 1'b0;
      square_step <= 3'd0;
      held_item_start <= 1'b0;
      held_item_end <= 1'b0;
      operand_valid <= 1'b0;
      operand_item_start <= 1'b0;
      operand_item_end <= 1'b0;
      part_valid <= 1'b0;
      part_item_start <= 1'b0;
      part_item_end <= 1'b0;
      product_valid <= 1'b0;
      product_item_start <= 1'b0;
      product_item_end <= 1'b0;
    end else begin
      if (hold_load) begin
        square_run <= 1'b1;
        square_step <= 3'd0;
        held_item_start <= data_item_start;
        held_item_end <= data_item_end;
      end else if (square_run) begin
        square_step <= square_step + 3'd1;
        if (square_step == 3'd7) begin
          square_run <= 1'b0;
        end
      end
      operand_valid <= square_run;
      operand_item_start <= square_run & held_item_start & (square_step == 3'd0);
      operand_item_end <= square_run & held_item_end & (square_step == 3'd7);
      part_valid <= operand_valid;
      part_item_start <= operand_item_start;
      part_item_end <= operand_item_end;
      product_valid <= part_valid;
      product_item_start <= part_item_start;
      product_item_end <= part_item_end;
    end
  end

  rbd_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_run | operand_valid | part_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  // The operand is split as high x 512 + low, low unsigned. The square reaches 2.4e9,
  // so its 32 bits are taken as unsigned.
  assign operand_high = operand[16:9];
  assign operand_low = operand[8:0];
  assign square = (32'(part_high) << 18) + (32'(part_cross) << 10) + 32'(part_low);

  always_ff @(posedge square_clk) begin
    operand <= square_step[0] ? held_im[square_step[2:1]] : held_re[square_step[2:1]];
    part_high <= operand_high * operand_high;
    part_cross <= operand_high * signed'({1'b0, operand_low});
    part_low <= operand_low * operand_low;
    product <= square;
  end

  // Energy of one item: a preamble p over tiles and antennas, or one Walsh code of a group
  logic [35:0] item_sum;
  logic        item_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_sum <= 36'd0;
      item_done <= 1'b0;
    end else begin
      if (product_valid) begin
        item_sum <= (product_item_start ? 36'd0 : item_sum) + {4'd0, product};
      end
      item_done <= product_valid & product_item_end;
    end
  end

  // Item results, in issue order
  logic [1:0]  post_phase;
  logic [4:0]  post_item;
  logic [35:0] shifted;
  logic [31:0] energy;
  logic        energy_valid;
  logic [1:0]  energy_phase;
  logic [4:0]  energy_item;
  logic [36:0] total;
  logic [31:0] best_energy;
  logic [4:0]  best_preamble;
  logic [7:0]  threshold_high;
  logic [44:0] threshold;
  logic [5:0]  multiply_count;
  logic        multiply_run;
  logic [8:0]  multiply_sum;
  logic [40:0] scaled_energy;
  logic [4:0]  detections;
  logic [30:0] best_message;
  logic [5:0]  message;

  assign shifted = item_sum >> scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_phase <= PHASE_ENERGY;
      post_item <= 5'd0;
      energy <= 32'd0;
      energy_valid <= 1'b0;
      energy_phase <= PHASE_ENERGY;
      energy_item <= 5'd0;
    end else begin
      if (start) begin
        post_phase <= PHASE_ENERGY;
        post_item <= 5'd0;
      end else if (item_done) begin
        if ((post_phase == PHASE_MESSAGE) ? (post_item == 5'd11) : (post_item == 5'd23)) begin
          post_item <= 5'd0;
          post_phase <= post_phase + 2'd1;
        end else begin
          post_item <= post_item + 5'd1;
        end
      end
      energy_valid <= item_done;
      if (item_done) begin
        energy <= (shifted[35:32] != 4'd0) ? 32'hFFFF_FFFF : shifted[31:0];
        energy_phase <= post_phase;
        energy_item <= post_item;
      end
    end
  end

  assign scaled_energy = {1'b0, energy, 8'd0} + {2'd0, energy, 7'd0};

  // The sum shifts out of its own register as the multiplier of total x factor, one bit a
  // cycle, and the product's high bits gather above it.
  assign multiply_sum = {1'b0, threshold_high} + (total[0] ? {1'b0, factor} : 9'd0);
  assign threshold = {threshold_high, total};

  // Sum, strongest preamble, threshold, detections and message choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 37'd0;
      best_energy <= 32'd0;
      best_preamble <= 5'd0;
      threshold_high <= 8'd0;
      multiply_count <= 6'd0;
      multiply_run <= 1'b0;
      detections <= 5'd0;
      best_message <= 31'd0;
      message <= 6'd0;
    end else if (start) begin
      total <= 37'd0;
      best_energy <= 32'd0;
      best_preamble <= 5'd0;
      threshold_high <= 8'd0;
      detections <= 5'd0;
      message <= 6'd0;
    end else begin
      if (energy_valid && (energy_phase == PHASE_ENERGY)) begin
        total <= total + {5'd0, energy};
        if ((energy_item == 5'd0) || (energy > best_energy)) begin
          best_energy <= energy;
          best_preamble <= energy_item;
        end
        if (energy_item == 5'd23) begin
          multiply_run <= 1'b1;
          multiply_count <= 6'd36;
        end
      end

      // total x factor in 37 cycles, well before the second sweep's first result
      if (multiply_run) begin
        total <= {multiply_sum[0], total[36:1]};
        threshold_high <= multiply_sum[8:1];
        multiply_count <= multiply_count - 6'd1;
        if (multiply_count == 6'd0) begin
          multiply_run <= 1'b0;
        end
      end

      if (energy_valid && (energy_phase == PHASE_COUNT) && ({4'd0, scaled_energy} > threshold)) begin
        detections <= detections + 5'd1;
      end

      // Message energies are exact and need no shift, so they are taken straight from the sum
      if (item_done && (post_phase == PHASE_MESSAGE)) begin
        if ((post_item[1:0] == 2'd0) || (item_sum[30:0] > best_message)) begin
          best_message <= item_sum[30:0];
          case (post_item[3:2])
            2'd0: message[1:0] <= post_item[1:0];
            2'd1: message[3:2] <= post_item[1:0];
            default: message[5:4] <= post_item[1:0];
          endcase
        end
      end
    end
  end

  // Record, held in the result registers until the queue takes it
  assign finish = item_done & (post_phase == PHASE_MESSAGE) & (post_item == 5'd11);
  assign record_load = brec_valid & brec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brec_valid <= 1'b0;
    end else if (finish) begin
      brec_valid <= 1'b1;
    end else if (brec_ready) begin
      brec_valid <= 1'b0;
    end
  end

  assign brec_data = {4'h3, tag, best_preamble, message, detections > 5'd1, 3'd0, detections, best_energy};

  assign idle = ~busy & (pending == 2'b00) & ~brec_valid;

endmodule
