`timescale 1ns/1ps

`include "tb/rbd_sram_rules.sv"

// Behavioural model of the single-port SRAM macros with their BIST port
module rbd_sram_model #(
  parameter int WIDTH = 48
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic [WIDTH-1:0] A_BM,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] read_data;

  // Port select
  logic             clock;
  logic             enable;
  logic             write;
  logic             read;
  logic [7:0]       address;
  logic [WIDTH-1:0] data;
  logic [WIDTH-1:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Stuck bit, for the run whose plusargs name this macro's wrapper
  // (+sram_fault=u_profile2 +sram_fault_address=195 +sram_fault_bit=31 +sram_fault_value=0)
  bit   faulty = 1'b0;
  int   fault_address = 0;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string wrapper;
    int value;
    if ($value$plusargs("sram_fault=%s", wrapper) && wrapper.len() > 0 && contains($sformatf("%m"), wrapper)) begin
      faulty = 1'b1;
      if (!$value$plusargs("sram_fault_address=%d", fault_address)
          || !$value$plusargs("sram_fault_bit=%d", fault_bit)
          || !$value$plusargs("sram_fault_value=%d", value)
          || fault_address < 0 || fault_address > 255 || fault_bit < 0 || fault_bit >= WIDTH || value > 1) begin
        $error("%m: +sram_fault needs +sram_fault_address, +sram_fault_bit and +sram_fault_value in range");
      end
      fault_value = 1'(value);
      $display("%m: bit %0d of address %0d stuck at %0d", fault_bit, fault_address, fault_value);
    end
  end

  function automatic logic [WIDTH-1:0] stored(logic [7:0] at, logic [WIDTH-1:0] word);
    if (faulty && int'(at) == fault_address) begin
      word[fault_bit] = fault_value;
    end
    return word;
  endfunction

  // Access; a read with a write returns the written word
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stored(address, (memory[address] & ~mask) | (data & mask));
      if (read) begin
        read_data <= stored(address, (memory[address] & ~mask) | (data & mask));
      end
    end else if (enable && read) begin
      read_data <= stored(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

  initial begin
    rbd_sram_rules::models++;
  end

  // The macro allows no access in the cycle before or after A_BIST_EN changes.
  // The check starts at the first edge, after the bench has applied the reset.
  bit   checking = 1'b0;
  logic bist_last;
  logic access_last;
  logic bist_access_last;
  bit   waiver_taken = 1'b0;

  // The one edge that the core reset waiver covers: A_BIST_EN falls with both ports
  // idle, right after a BIST access and no functional one.
  function automatic bit reset_cut();
    return rbd_sram_rules::core_reset_in_march && !waiver_taken && A_BIST_EN === 1'b0 && bist_last === 1'b1
           && A_MEN === 1'b0 && A_BIST_MEN === 1'b0 && bist_access_last === 1'b1 && access_last === 1'b1;
  endfunction

  always @(posedge A_CLK) begin
    if (checking && (A_BIST_EN !== bist_last) && (A_MEN || A_BIST_MEN || access_last)) begin
      if (reset_cut()) begin
        waiver_taken <= 1'b1;
        rbd_sram_rules::core_reset_in_march_taken++;
        $display("%m: A_BIST_EN fell one cycle after a BIST access, waived for the core reset in a March");
      end else begin
        $error("%m: access in the cycle before or after A_BIST_EN changes to %b", A_BIST_EN);
      end
    end
    checking <= 1'b1;
    bist_last <= A_BIST_EN;
    access_last <= A_MEN || A_BIST_MEN;
    bist_access_last <= A_BIST_MEN;
  end

  // In test mode neither port is accessed and A_BIST_EN stays at 0, checked whenever a
  // pin moves as well as on every clock edge, because a group clock pulses only once in
  // four clk cycles.
  always @(posedge A_CLK or A_MEN or A_BIST_MEN or A_BIST_EN) begin
    if (rbd_sram_rules::test_mode && (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0 || A_BIST_EN !== 1'b0)) begin
      $error("%m: A_MEN %b, A_BIST_MEN %b, A_BIST_EN %b in test mode", A_MEN, A_BIST_MEN, A_BIST_EN);
    end
  end

  // Each port's enables stay low while the other port owns the macro, and the BIST
  // enable is high in one unbroken March of 2,560 accesses in each run. A BIST access
  // outside the March states repeats a harmless write, so only these pins show it.
  localparam int MARCH_ACCESSES = 2560;
  int  march_length = 0;
  int  marches = 0;
  logic bist_enable_last = 1'b0;

  always @(posedge A_CLK) begin
    if (checking) begin
      // In test mode the wrapper gates only the enables, so a BIST run there may move
      // A_BIST_WEN and A_BIST_REN, which select nothing without A_BIST_MEN.
      if (A_BIST_EN === 1'b0
          && (A_BIST_MEN !== 1'b0 || (!rbd_sram_rules::test_mode && (A_BIST_WEN !== 1'b0 || A_BIST_REN !== 1'b0)))) begin
        $error("%m: BIST port enabled with A_BIST_EN low: A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b",
               A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
      end
      if (A_BIST_EN === 1'b1 && A_MEN !== 1'b0) begin
        $error("%m: A_MEN is %b while A_BIST_EN is high", A_MEN);
      end
      if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && (A_BIST_WEN ^ A_BIST_REN) !== 1'b1) begin
        $error("%m: BIST access with A_BIST_WEN %b and A_BIST_REN %b", A_BIST_WEN, A_BIST_REN);
      end
      if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b0 && (A_BIST_WEN !== 1'b0 || A_BIST_REN !== 1'b0)) begin
        $error("%m: A_BIST_WEN %b or A_BIST_REN %b without A_BIST_MEN", A_BIST_WEN, A_BIST_REN);
      end

      // March length, judged when the enable falls and when the run ends
      if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
        march_length++;
      end else if (march_length > 0) begin
        marches++;
        if ((march_length != MARCH_ACCESSES && !reset_cut()) || marches > 1) begin
          $error("%m: BIST enable high for %0d cycles in March %0d of this run, expected one of %0d",
                 march_length, marches, MARCH_ACCESSES);
        end
        march_length = 0;
      end
      if (A_BIST_EN === 1'b0 && bist_enable_last === 1'b1 && marches != 1) begin
        $error("%m: a BIST run with %0d Marches", marches);
      end
    end
    if (A_BIST_EN !== 1'b1) begin
      marches = 0;
    end
    bist_enable_last <= A_BIST_EN;
  end

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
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

  rbd_sram_model #(.WIDTH(48)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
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

  rbd_sram_model #(.WIDTH(32)) u_model (.*);

endmodule
