// 256x32 single-port SRAM with its BIST port and data-out register

module rbd_sram_256x32 #(
  // Fold the bit mask into the bypass word: set where the bit mask is functional
  parameter bit BM_FOLD = 1'b0
) (
  input  logic        clk,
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
  input  logic [31:0] bist_bm,
  output logic [31:0] dout
);

  // Functional inputs, held as nets of their own so that the macro pins and the bypass
  // word read the same net and synthesis leaves no logic between the bypass and a pin.
  (* keep *) logic        port_men;
  (* keep *) logic        port_wen;
  (* keep *) logic        port_ren;
  (* keep *) logic [7:0]  port_addr;
  (* keep *) logic [31:0] port_din;
  (* keep *) logic [31:0] port_bm;

  logic        macro_men;
  logic        macro_bist_men;
  logic        macro_bist_en;
  logic [31:0] macro_dout;
  logic [31:0] bypass;
  logic        read_valid;
  logic        dout_load;
  logic        dout_clk;

  assign port_men = men;
  assign port_wen = wen;
  assign port_ren = ren;
  assign port_addr = addr;
  assign port_din = din;
  assign port_bm = bm;

  // Port select by the BIST run register. In test mode (shift and capture) neither port
  // is accessed and A_BIST_EN rests at its functional value 0, whatever the chain flops
  // hold.
  assign macro_men = port_men & ~bist_run & ~test_mode;
  assign macro_bist_men = bist_men & bist_run & ~test_mode;
  assign macro_bist_en = bist_run & ~test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (port_wen),
    .A_REN       (port_ren),
    .A_ADDR      (port_addr),
    .A_DIN       (port_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (port_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Data-out register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (macro_men & port_ren) | (macro_bist_men & bist_ren);
    end
  end

  // Memory bypass word: the functional data-in with the address, write, read and chip
  // enables folded onto its low bits, and where the bit mask is functional, the bit mask
  // folded onto the data bits. Capture in test mode observes through it the logic that
  // drives the macro's functional pins, and the logic behind the data-out register sees
  // values that the scan load sets.
  always_comb begin
    bypass = port_din;
    if (BM_FOLD) begin
      bypass = bypass ^ port_bm;
    end
    bypass[7:0] = bypass[7:0] ^ port_addr;
    bypass[8] = bypass[8] ^ port_wen;
    bypass[9] = bypass[9] ^ port_ren;
    bypass[10] = bypass[10] ^ port_men;
  end

  // The register is loaded through a clock gate: after a read, and on every capture pulse
  // in test mode, when it takes the bypass word in place of the macro output.
  assign dout_load = read_valid | test_mode;

  rbd_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (dout_load),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= test_mode ? bypass : macro_dout;
  end

  // A_BIST_EN rule: no access in the cycle before or after it changes; and no access
  // while test_mode is high
  logic macro_access;
  logic bist_en_last;
  logic access_last;

  assign macro_access = macro_men | macro_bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      access_last <= 1'b0;
    end else begin
      bist_en_last <= macro_bist_en;
      access_last <= macro_access;
    end
  end

  always @(posedge clk) begin
    if (rst_n && (macro_bist_en != bist_en_last)) begin
      assert (!macro_access && !access_last);
    end
    if (test_mode) begin
      assert (!macro_men && !macro_bist_men && !macro_bist_en);
    end
  end

endmodule
