// Peak search threshold arithmetic, one step at a time
//
// Step STEP of the multiply (digit 3 - STEP): with the sum and the factor left alone as the
// schedule check shows, one unit clock edge must apply the serial step to scaled_total and move
// to the next digit. Proving each step from an arbitrary scaled_total keeps the solver from
// comparing two multipliers. The four steps in a chain are proved equal to the integer product
// by the equivalence checker.

module peak_search_multiply (
  input logic        unit_clk,
  input logic        rst_n,
  input logic        start,
  input logic [2:0]  state,
  input logic        multiply_run,
  input logic [1:0]  multiply_digit,
  input logic [39:0] total,
  input logic [7:0]  threshold_factor,
  input logic [47:0] scaled_total
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SUM = 3'd1;
  localparam int DIGIT = 3 - `STEP;

  logic        first = 1'b1;
  logic        stepped = 1'b0;
  logic [47:0] held;
  logic [47:0] product;

  always_ff @(posedge unit_clk) begin
    first <= 1'b0;
    stepped <= first;
    if (first) begin
      held <= scaled_total;
    end
  end

  peak_threshold_step #(.DIGIT(DIGIT)) u_step (
    .held    (held),
    .total   (total),
    .factor  (threshold_factor),
    .product (product)
  );

  // No sum, start or reset during the step
  always_comb begin
    if (first) begin
      assume (multiply_run && multiply_digit == 2'(DIGIT));
    end
    assume (rst_n);
    assume (state != SUM);
    assume (!(state == IDLE && start));
  end

  always_comb begin
    if (stepped) begin
      assert (scaled_total == product);
      if (DIGIT > 0) begin
        assert (multiply_run && multiply_digit == 2'(DIGIT - 1));
      end else begin
        assert (!multiply_run);
      end
    end
    cover (stepped);
  end

endmodule

bind rbd_peak_search peak_search_multiply u_multiply (
  .unit_clk         (unit_clk),
  .rst_n            (rst_n),
  .start            (start),
  .state            (state),
  .multiply_run     (multiply_run),
  .multiply_digit   (multiply_digit),
  .total            (total),
  .threshold_factor (threshold_factor),
  .scaled_total     (scaled_total)
);
