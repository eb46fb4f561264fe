// Clock of the property checks: one edge every two solver steps
module formal_step_clock (output reg clk);
  (* gclk *) wire step;
  initial clk = 1'b0;
  always @(posedge step) clk <= !clk;
endmodule
