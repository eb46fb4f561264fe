// Request decoder with a free environment for the property checker

module request_decoder_formal (
  input  logic        rst_n,
  input  logic [4:0]  cfg_br_scale,
  input  logic [7:0]  cfg_br_factor,
  input  logic        br_load,
  input  logic        br_load_half,
  input  logic [7:0]  br_load_tag,
  input  logic        br_full,
  input  logic        br_full_half,
  input  logic        dec_stall,
  input  logic [95:0] dec_dout,
  input  logic        brec_ready,
  input  logic        bist_hold
);

  logic clk;

  formal_step_clock u_clock (
    .clk (clk)
  );

`ifdef FROM_RESET
  // The unit powers up in reset, and rst_n is free from then on
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end
`endif

  // The scan enable is held low, since in shift the unit's registers hold chain data.
  rbd_request_decoder u_request_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_br_scale  (cfg_br_scale),
    .cfg_br_factor (cfg_br_factor),
    .br_load       (br_load),
    .br_load_half  (br_load_half),
    .br_load_tag   (br_load_tag),
    .br_full       (br_full),
    .br_full_half  (br_full_half),
    .br_release    (),
    .dec_men       (),
    .dec_addr      (),
    .dec_stall     (dec_stall),
    .dec_dout      (dec_dout),
    .brec_valid    (),
    .brec_ready    (brec_ready),
    .brec_data     (),
    .busy          (),
    .bist_hold     (bist_hold),
    .idle          ()
  );

endmodule
