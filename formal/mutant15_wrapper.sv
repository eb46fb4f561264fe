// Profile memory wrapper with mutant 15 beside the frozen one, on the same inputs and the same
// read data, under the start interlock's condition

module mutant15_wrapper (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_run,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  logic clk;

  formal_step_clock u_clock (
    .clk (clk)
  );

  logic [31:0] frozen_dout;
  logic [31:0] mutant_dout;

  rbd_sram_256x32 #(.MUTANT(1'b0)) u_frozen (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        (bm),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .dout      (frozen_dout)
  );

  rbd_sram_256x32 #(.MUTANT(1'b1)) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        (bm),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .dout      (mutant_dout)
  );

  // No functional access request while the BIST run register is set in functional mode.
  // The top-level check proves this of profile 0's enable.
`ifndef NO_INTERLOCK
  always_comb begin
    assume (!(men && bist_run && !test_mode));
  end
`endif

  logic [150:0] frozen_pins;
  logic [150:0] mutant_pins;

  assign frozen_pins = {u_frozen.u_macro.A_MEN, u_frozen.u_macro.A_WEN, u_frozen.u_macro.A_REN,
    u_frozen.u_macro.A_ADDR, u_frozen.u_macro.A_DIN, u_frozen.u_macro.A_BM,
    u_frozen.u_macro.A_BIST_EN, u_frozen.u_macro.A_BIST_MEN, u_frozen.u_macro.A_BIST_WEN,
    u_frozen.u_macro.A_BIST_REN, u_frozen.u_macro.A_BIST_ADDR, u_frozen.u_macro.A_BIST_DIN,
    u_frozen.u_macro.A_BIST_BM};
  assign mutant_pins = {u_mutant.u_macro.A_MEN, u_mutant.u_macro.A_WEN, u_mutant.u_macro.A_REN,
    u_mutant.u_macro.A_ADDR, u_mutant.u_macro.A_DIN, u_mutant.u_macro.A_BM,
    u_mutant.u_macro.A_BIST_EN, u_mutant.u_macro.A_BIST_MEN, u_mutant.u_macro.A_BIST_WEN,
    u_mutant.u_macro.A_BIST_REN, u_mutant.u_macro.A_BIST_ADDR, u_mutant.u_macro.A_BIST_DIN,
    u_mutant.u_macro.A_BIST_BM};

  always_comb begin
    assert (frozen_pins == mutant_pins);
    assert (frozen_dout == mutant_dout);
    assert (u_frozen.read_valid == u_mutant.read_valid);
  end

endmodule
