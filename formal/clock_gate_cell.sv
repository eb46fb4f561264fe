// Behaviour of the kit's integrated clock gate for the property checker

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = GATE | SCE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
