// Formal stand-ins for the kit cells and macros that the RTL instantiates

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

// Macros are cut: their read data is left undriven, so each bit is a free value in every
// step. The pins are kept in one word, so that two copies of the design can be compared at them.

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [47:0] A_DIN,
  input A_DLY, output [47:0] A_DOUT, input [47:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [47:0] A_BIST_DIN, input [47:0] A_BIST_BM
);
  (* keep *) wire [214:0] pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_BIST_EN, A_BIST_MEN,
    A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM
);
  (* keep *) wire [150:0] pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_BIST_EN, A_BIST_MEN,
    A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
endmodule
