`timescale 1ns/1ps

// Totals of the macro pin checks bound into the netlist
package rbd_macro_pin_totals;
  int macros = 0;
  int edges = 0;
  int violations = 0;
  int accesses = 0;
  int known_outputs = 0;
  int known_words = 0;
endpackage

// One macro's pins while test_mode is high: no A_MEN or A_BIST_MEN high and no A_BIST_EN
// change. At every capture edge its A_DOUT and every word of its array must still be
// unknown, because the capture check relies on them. The array is read by an upward name
// into the kit's behavioural model.
module rbd_macro_pin_check #(
  parameter int WIDTH = 48
) (
  input logic             clk,
  input logic             test_mode,
  input logic             scan_en,
  input logic             men,
  input logic             bist_men,
  input logic             bist_en,
  input logic [WIDTH-1:0] dout
);

  localparam int SHOWN = 3;

  bit   started = 1'b0;
  logic bist_en_last = 1'bx;
  int   violations = 0;
  bit   known_output = 1'b0;
  int   known_words = 0;

  function automatic int count_known_words();
    int count = 0;
    for (int i = 0; i < 256; i++) begin
      if (i_SRAM_1P_behavioral_bm_bist.memory[i] !== {WIDTH{1'bx}}) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    rbd_macro_pin_totals::macros++;
  end

  // Counted from the first known value of the three pins, so the time before reset is left out
  always @(posedge clk) begin
    if (!started && !$isunknown({men, bist_men, bist_en})) begin
      started = 1'b1;
      bist_en_last = bist_en;
    end
    if (started && test_mode === 1'b1) begin
      rbd_macro_pin_totals::edges++;
      if (men !== 1'b0 || bist_men !== 1'b0) begin
        rbd_macro_pin_totals::accesses++;
      end
      if (men !== 1'b0 || bist_men !== 1'b0 || bist_en !== bist_en_last) begin
        violations++;
        rbd_macro_pin_totals::violations++;
        if (violations <= SHOWN) begin
          $display("SCAN ERROR %0t: %m in test mode: A_MEN %b A_BIST_MEN %b A_BIST_EN %b, before %b",
                   $realtime, men, bist_men, bist_en, bist_en_last);
        end
      end
      if (scan_en === 1'b0 && !known_output && dout !== {WIDTH{1'bx}}) begin
        known_output = 1'b1;
        rbd_macro_pin_totals::known_outputs++;
        $display("SCAN ERROR %0t: %m A_DOUT is %h at a capture edge, not unknown", $realtime, dout);
      end
      if (scan_en === 1'b0) begin
        int words;
        words = count_known_words();
        if (words > known_words) begin
          rbd_macro_pin_totals::known_words += words - known_words;
          $display("SCAN ERROR %0t: %m holds %0d known words at a capture edge", $realtime, words);
          known_words = words;
        end
      end
    end
    if (started && !$isunknown(bist_en)) begin
      bist_en_last = bist_en;
    end
  end

endmodule
