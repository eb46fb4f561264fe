// Request decoder threshold schedule
//
// After the last energy of the first sweep (launch) the sum register is the multiplier and the
// product's high byte starts from zero. Until the next start nothing else may write either or the
// factor, the 37 steps must follow at once, and every comparison of the second sweep must find
// them done. Together with the multiply check this makes the compared threshold exactly the sum
// times the factor.

module request_decoder_schedule (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       energy_valid,
  input logic [1:0] energy_phase,
  input logic [4:0] energy_item,
  input logic       multiply_run,
  input logic [5:0] multiply_count,
  input logic [7:0] threshold_high
`ifdef SCHEDULE_HELPERS
  ,
  input logic       busy,
  input logic       dec_men,
  input logic       dec_stall,
  input logic       issue_item_end,
  input logic [1:0] phase,
  input logic [4:0] item,
  input logic [1:0] tile,
  input logic [4:0] position,
  input logic       read_valid,
  input logic       read_item_end,
  input logic       data_valid,
  input logic       data_item_end,
  input logic       square_run,
  input logic [2:0] square_step,
  input logic       held_item_end,
  input logic       operand_item_end,
  input logic       part_item_end,
  input logic       product_item_end,
  input logic       item_done,
  input logic [6:0] registered,
  input logic [6:0] done_items
`endif
);

  localparam logic [1:0] PHASE_ENERGY = 2'd0;
  localparam logic [1:0] PHASE_COUNT = 2'd1;

  logic       energy_add;
  logic       launch;
  logic       compare;
  logic       launched;
  logic [6:0] distance;

  assign energy_add = !start && energy_valid && (energy_phase == PHASE_ENERGY);
  assign launch = energy_add && (energy_item == 5'd23);
  assign compare = !start && energy_valid && (energy_phase == PHASE_COUNT);

  // Clock edges since the launch, until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= 1'b0;
      distance <= 7'd0;
    end else if (start) begin
      launched <= 1'b0;
    end else if (launch) begin
      launched <= 1'b1;
      distance <= 7'd0;
    end else if (distance != 7'd127) begin
      distance <= distance + 7'd1;
    end
  end

  always_comb begin
    if (rst_n) begin
      // the high byte is clear and idle until the launch
      if (!launched) begin
        assert (!multiply_run && threshold_high == 8'd0);
      end

      // no energy into the sum after the launch, and no start during the steps
      if (launched) begin
        assert (!energy_add);
      end
      if (multiply_run) begin
        assert (!start);
      end

      // the steps straight after the launch
      if (launched && distance <= 7'd36) begin
        assert (multiply_run && multiply_count == 6'(7'd36 - distance));
      end
      if (launched && distance >= 7'd37) begin
        assert (!multiply_run);
      end

      // every comparison after the last step
      if (compare) begin
        assert (launched && !multiply_run && distance >= `COMPARE_DISTANCE);
      end
    end
  end

`ifdef SCHEDULE_HELPERS
  // Helper invariants for the induction: the clock edges since the last read of the first
  // sweep and since the last read of the second sweep's first item were issued, the reads
  // issued in between, and where each of these two item ends is in the pipeline.
  logic       issued;
  logic       energy_end;
  logic       count_end;
  logic       energy_seen;
  logic       count_seen;
  logic [7:0] since_energy;
  logic [7:0] since_count;
  logic [7:0] count_reads;
  logic [7:0] count_registered;

  assign issued = dec_men && !dec_stall;
  assign energy_end = issued && issue_item_end && (registered == 7'd24);
  assign count_end = issued && issue_item_end && (registered == 7'd25);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_seen <= 1'b0;
      count_seen <= 1'b0;
      since_energy <= 8'd0;
      since_count <= 8'd0;
      count_reads <= 8'd0;
    end else if (start) begin
      energy_seen <= 1'b0;
      count_seen <= 1'b0;
    end else begin
      if (energy_end) begin
        energy_seen <= 1'b1;
        since_energy <= 8'd0;
        count_reads <= 8'd0;
      end else begin
        if (since_energy != 8'd255) begin
          since_energy <= since_energy + 8'd1;
        end
        if (issued && count_reads != 8'd255) begin
          count_reads <= count_reads + 8'd1;
        end
      end
      if (count_end) begin
        count_seen <= 1'b1;
        since_count <= 8'd0;
      end else if (since_count != 8'd255) begin
        since_count <= since_count + 8'd1;
      end
    end
  end

  // reads of the second sweep's first item registered so far
  assign count_registered = (item == 5'd0) ? 8'(tile) * 8'd24 + 8'(position) : 8'd72;

  // an item end at age a (edges since its issue) is at this place in the pipeline
  function automatic logic at_age(input logic [7:0] age);
    case (age)
      8'd0: at_age = read_valid && read_item_end;
      8'd1: at_age = data_valid && data_item_end;
      8'd10: at_age = operand_item_end;
      8'd11: at_age = part_item_end;
      8'd12: at_age = product_item_end;
      8'd13: at_age = item_done;
      default: at_age = (age >= 8'd2 && age <= 8'd9) && square_run && held_item_end
                        && (square_step == 3'(age - 8'd2));
    endcase
  endfunction

  always_comb begin
    if (rst_n && !busy) begin
      assert (!multiply_run);
    end
    if (rst_n && busy) begin
      assert (energy_seen == ((registered > 7'd24) || ((registered == 7'd24) && !(dec_men && issue_item_end))));
      assert (count_seen == ((registered > 7'd25) || ((registered == 7'd25) && !(dec_men && issue_item_end))));
      if (energy_seen && since_energy <= 8'd13) begin
        assert (at_age(since_energy) && done_items == 7'd23);
      end
      if (energy_seen && since_energy >= 8'd14) begin
        assert (done_items >= 7'd24);
      end
      if (!energy_seen) begin
        assert (done_items <= 7'd23 && !launched);
      end
      assert (launched == (energy_seen && since_energy >= 8'd15));
      if (launched) begin
        assert (distance == ((since_energy >= 8'd142) ? 7'd127 : 7'(since_energy - 8'd15)));
      end
      if (energy_seen) begin
        assert (count_reads <= since_energy);
      end
      if (energy_seen && !count_seen) begin
        assert (phase == 2'd1 && (item == 5'd0 || (item == 5'd1 && tile == 2'd0 && position == 5'd0)));
        assert (32'(count_registered) == 32'(count_reads) + 32'(dec_men));
      end
      if (count_seen) begin
        assert (since_energy == 8'd255 || 32'(since_energy) >= 32'(since_count) + 72);
      end
      if (count_seen && since_count <= 8'd13) begin
        assert (at_age(since_count) && done_items == 7'd24);
      end
      if (count_seen && since_count >= 8'd14) begin
        assert (done_items >= 7'd25);
      end
      if (!count_seen) begin
        assert (done_items <= 7'd24);
      end
      if (energy_valid) begin
        assert (32'(energy_phase) * 24 + 32'(energy_item) + 1 == 32'(done_items));
      end
    end
  end
`endif

endmodule

bind rbd_request_decoder request_decoder_schedule u_schedule (
  .clk            (clk),
  .rst_n          (rst_n),
  .start          (start),
  .energy_valid   (energy_valid),
  .energy_phase   (energy_phase),
  .energy_item    (energy_item),
  .multiply_run   (multiply_run),
  .multiply_count (multiply_count),
  .threshold_high (threshold_high)
`ifdef SCHEDULE_HELPERS
  ,
  .busy             (busy),
  .dec_men          (dec_men),
  .dec_stall        (dec_stall),
  .issue_item_end   (issue_item_end),
  .phase            (phase),
  .item             (item),
  .tile             (tile),
  .position         (position),
  .read_valid       (read_valid),
  .read_item_end    (read_item_end),
  .data_valid       (data_valid),
  .data_item_end    (data_item_end),
  .square_run       (square_run),
  .square_step      (square_step),
  .held_item_end    (held_item_end),
  .operand_item_end (operand_item_end),
  .part_item_end    (part_item_end),
  .product_item_end (product_item_end),
  .item_done        (item_done),
  .registered       (u_order.registered),
  .done_items       (u_order.done_items)
`endif
);
