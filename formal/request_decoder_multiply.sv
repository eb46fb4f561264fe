// Request decoder threshold arithmetic, one step
//
// With no start, no energy of the first sweep and no reset, as the schedule check shows, one
// clock edge of a running multiply must apply the serial step to {threshold_high, total}, count
// down and stop after count 0. The 37 steps in a chain from a clear high byte are proved equal
// to the integer product by the equivalence checker.

module request_decoder_multiply (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        energy_valid,
  input logic [1:0]  energy_phase,
  input logic        multiply_run,
  input logic [5:0]  multiply_count,
  input logic [7:0]  threshold_high,
  input logic [36:0] total,
  input logic [7:0]  factor
);

  localparam logic [1:0] PHASE_ENERGY = 2'd0;

  logic        first = 1'b1;
  logic        stepped = 1'b0;
  logic [7:0]  held_high;
  logic [36:0] held_low;
  logic [7:0]  held_factor;
  logic [5:0]  held_count;
  logic [7:0]  next_high;
  logic [36:0] next_low;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    stepped <= first;
    if (first) begin
      held_high <= threshold_high;
      held_low <= total;
      held_factor <= factor;
      held_count <= multiply_count;
    end
  end

  request_decoder_threshold_step u_step (
    .high      (held_high),
    .low       (held_low),
    .factor    (held_factor),
    .next_high (next_high),
    .next_low  (next_low)
  );

  // No start, first-sweep energy or reset during the step
  always_comb begin
    if (first) begin
      assume (multiply_run);
    end
    assume (rst_n);
    assume (!start);
    assume (!(energy_valid && energy_phase == PHASE_ENERGY));
  end

  always_comb begin
    if (stepped) begin
      assert (threshold_high == next_high && total == next_low);
      assert (factor == held_factor);
      assert (multiply_count == held_count - 6'd1);
      assert (multiply_run == (held_count != 6'd0));
    end
    cover (stepped && !multiply_run);
  end

endmodule

bind rbd_request_decoder request_decoder_multiply u_multiply (
  .clk            (clk),
  .rst_n          (rst_n),
  .start          (start),
  .energy_valid   (energy_valid),
  .energy_phase   (energy_phase),
  .multiply_run   (multiply_run),
  .multiply_count (multiply_count),
  .threshold_high (threshold_high),
  .total          (total),
  .factor         (factor)
);
