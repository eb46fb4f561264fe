// Peak search threshold schedule
//
// From the end of the sum (sum_done) to the next start the sum and the factor must stay as they
// are, the four multiply steps must follow at once, and every window test must find them done.
// Together with the multiply check this makes the tested threshold exactly S F.

module peak_search_schedule (
  input logic       unit_clk,
  input logic       rst_n,
  input logic       start,
  input logic       sum_done,
  input logic [2:0] state,
  input logic       multiply_run,
  input logic [1:0] multiply_digit
);

  // Search states as the unit encodes them
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SUM = 3'd1;
  localparam logic [2:0] TEST = 3'd5;

  logic       launched;
  logic [3:0] distance;

  // Unit clock edges since the sum ended, until the next start
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= 1'b0;
      distance <= 4'd0;
    end else if (sum_done) begin
      launched <= 1'b1;
      distance <= 4'd0;
    end else begin
      if (state == IDLE && start) begin
        launched <= 1'b0;
      end
      if (distance != 4'd15) begin
        distance <= distance + 4'd1;
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      // no new sum and no new factor while the threshold is in use
      if (launched) begin
        assert (state != SUM);
      end

      // four steps straight after the sum, top digit first
      if (launched && distance < 4'd4) begin
        assert (multiply_run && multiply_digit == 2'(3 - distance));
      end
      if (launched && distance >= 4'd4) begin
        assert (!multiply_run);
      end

      // every test after the last step
      if (state == TEST) begin
        assert (launched && !multiply_run && distance >= `TEST_DISTANCE);
      end
    end
  end

endmodule

bind rbd_peak_search peak_search_schedule u_schedule (
  .unit_clk       (unit_clk),
  .rst_n          (rst_n),
  .start          (start),
  .sum_done       (sum_done),
  .state          (state),
  .multiply_run   (multiply_run),
  .multiply_digit (multiply_digit)
);
