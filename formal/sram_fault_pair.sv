// A fault-free wrapper and one with an enable fault, side by side on the same free inputs

`ifdef WIDTH32
`define PAIR_WIDTH 32
`else
`define PAIR_WIDTH 48
`endif

module sram_fault_pair #(
  parameter int WIDTH = `PAIR_WIDTH
) (
  input  logic             rst_n,
  input  logic             men,
  input  logic             wen,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] din,
  input  logic [WIDTH-1:0] bm
);

  // One clock edge every two solver steps
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  logic [WIDTH-1:0] good_dout;
  logic [WIDTH-1:0] faulty_dout;
  logic             faulty_men;

  // Reset in the first cycle, then functional operation: no BIST run, no test mode
  logic first = 1'b1;

  always_ff @(posedge step) begin
    first <= 1'b0;
  end

  // Both data-out registers start from the same word, as BIST leaves them
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (faulty_dout == good_dout);
    end else begin
      assume (rst_n);
    end
  end

  // Every wrapper's drive in the top gives A_REN as the inverse of A_WEN. The BR buffers'
  // drive also raises men with every write; the profiles' and ranging buffers' does not.
`ifdef WRITE_HAS_MEN
  always_comb begin
    assume (!wen || men);
  end
`endif

`ifdef FAULT_MEN_GATE
  // Enable gate output at 1: the macro's A_MEN and the read_valid term both see it
  assign faulty_men = 1'b1;
`else
  assign faulty_men = men;
`endif

`ifdef WIDTH32
  rbd_sram_256x32 u_good (
`else
  rbd_sram_256x48 u_good (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .bist_run  (1'b0),
    .men       (men),
    .wen       (wen),
    .ren       (!wen),
    .addr      (addr),
    .din       (din),
    .bm        (bm),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  ('0),
    .bist_bm   ('0),
    .dout      (good_dout)
  );

`ifdef WIDTH32
  rbd_sram_256x32 u_faulty (
`else
  rbd_sram_256x48 u_faulty (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .bist_run  (1'b0),
    .men       (faulty_men),
    .wen       (wen),
    .ren       (!wen),
    .addr      (addr),
    .din       (din),
    .bm        (bm),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  ('0),
    .bist_bm   ('0),
    .dout      (faulty_dout)
  );

`ifdef FAULT_REN
  defparam u_faulty.u_macro.FORCE_REN = 1'b1;
`endif
`ifdef FAULT_MEN_PIN
  defparam u_faulty.u_macro.FORCE_MEN = 1'b1;
`endif

  // A consumer takes the data-out register in the cycle after the load that follows its
  // read: two edges after the edge that sampled the read.
  logic read_edge = 1'b0;
  logic taken = 1'b0;

  always_ff @(posedge clk) begin
    read_edge <= rst_n && men && !wen;
    taken <= read_edge;
  end

  always_comb begin
    if (!first) begin
`ifdef EVERY_CYCLE
      assert (faulty_dout == good_dout);
`else
      if (taken) begin
        assert (faulty_dout == good_dout);
      end
`endif
    end
  end

endmodule
