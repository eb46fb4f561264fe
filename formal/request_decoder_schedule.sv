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
);
