`timescale 1ns/1ps

// Clock edges of one scan flop, counted by the group that the bench pulses
module rbd_scan_group_check (
  input logic clk
);

  int edges [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    edges[rbd_scan_tb.pulse_group]++;
  end

  always @(rbd_scan_tb.report_groups) begin
    $display("SCAN GROUP %m %0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3]);
  end

endmodule
