// Functional behaviour of the kit's single-port macros for the property checker

module sram_macro_formal #(
  parameter int WIDTH = 48,
  parameter int WORDS = 4,
  parameter bit FORCE_MEN = 1'b0,
  parameter bit FORCE_REN = 1'b0
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic [WIDTH-1:0] A_BM,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  // Four words, indexed by the low address bits, keep the solver fast. Both copies see the
  // same addresses, so the aliasing is the same in each.
  logic [WIDTH-1:0] memory [WORDS];
  logic [1:0]       word;
  logic [WIDTH-1:0] read_data = '0;

  // Pin faults of the wrapper under test
  logic             enable;
  logic             read;
  logic [WIDTH-1:0] merged;

  assign enable = A_BIST_EN ? A_BIST_MEN : (A_MEN | FORCE_MEN);
  assign read = A_BIST_EN ? A_BIST_REN : (A_REN | FORCE_REN);

  assign word = A_BIST_EN ? A_BIST_ADDR[1:0] : A_ADDR[1:0];

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
    end
  end

  // A read with a write is a write-through
  always_comb begin
    if (A_BIST_EN) begin
      merged = (memory[word] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM);
    end else begin
      merged = (memory[word] & ~A_BM) | (A_DIN & A_BM);
    end
  end

  always_ff @(posedge A_CLK) begin
    if (enable && (A_BIST_EN ? A_BIST_WEN : A_WEN)) begin
      memory[word] <= merged;
      if (read) begin
        read_data <= merged;
      end
    end else if (enable && read) begin
      read_data <= memory[word];
    end
  end

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist #(
  parameter bit FORCE_MEN = 1'b0,
  parameter bit FORCE_REN = 1'b0
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  sram_macro_formal #(.WIDTH(48), .FORCE_MEN(FORCE_MEN), .FORCE_REN(FORCE_REN)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist #(
  parameter bit FORCE_MEN = 1'b0,
  parameter bit FORCE_REN = 1'b0
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_macro_formal #(.WIDTH(32), .FORCE_MEN(FORCE_MEN), .FORCE_REN(FORCE_REN)) u_model (.*);

endmodule
