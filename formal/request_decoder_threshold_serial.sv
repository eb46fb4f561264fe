// Request decoder threshold as the unit forms it: one step, and the 37 steps in a chain

module request_decoder_threshold_step (
  input  logic [7:0]  high,
  input  logic [36:0] low,
  input  logic [7:0]  factor,
  output logic [7:0]  next_high,
  output logic [36:0] next_low
);

  logic [8:0] sum;

  assign sum = {1'b0, high} + (low[0] ? {1'b0, factor} : 9'd0);
  assign next_low = {sum[0], low[36:1]};
  assign next_high = sum[8:1];

endmodule

module request_decoder_threshold_serial (
  input  logic [36:0] total,
  input  logic [7:0]  factor,
  output logic [44:0] product
);

  logic [7:0]  high [38];
  logic [36:0] low [38];

  assign high[0] = 8'd0;
  assign low[0] = total;

  for (genvar step = 0; step < 37; step++) begin : steps
    request_decoder_threshold_step u_step (
      .high      (high[step]),
      .low       (low[step]),
      .factor    (factor),
      .next_high (high[step + 1]),
      .next_low  (low[step + 1])
    );
  end

  assign product = {high[37], low[37]};

endmodule
