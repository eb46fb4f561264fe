// The part of rbd_top that reads u_br_buf01's data-out register: the buffer, the request
// decoder and the memory BIST with its collars. Every other signal that they take is an
// input here, so any behaviour of the rest of the block is allowed.

module rbd_br_unit #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [4:0]   cfg_br_scale,
  input  logic [7:0]   cfg_br_factor,
  input  logic         br_load,
  input  logic         br_load_half,
  input  logic [7:0]   br_load_tag,
  input  logic         br_full,
  input  logic         br_full_half,
  input  logic         brec_ready,
  input  logic         br_wr_men,
  input  logic [7:0]   br_wr_addr,
  input  logic [47:0]  br_wr_data,
  input  logic [47:0]  br_dout_high,
  input  logic [191:0] rng_dout,
  input  logic [127:0] profile_dout,
  input  logic         bist_start,
  input  logic         input_idle,
  input  logic         seq_idle,

  output logic [1:0]   br_release,
  output logic         dec_men,
  output logic [7:0]   dec_addr,
  output logic         brec_valid,
  output logic [63:0]  brec_data,
  output logic         dec_busy,
  output logic         dec_idle,
  output logic         bist_active,
  output logic         bist_run,
  output logic         bist_refused,
  output logic [9:0]   bist_men,
  output logic [9:0]   bist_wen,
  output logic [9:0]   bist_ren,
  output logic [79:0]  bist_addr,
  output logic [479:0] bist_din,
  output logic [9:0]   bist_bm,
  output logic [31:0]  bist_status
);

  logic [47:0] br_dout_low;
  logic        dec_stall;
  logic func_idle;

  assign dec_stall = br_wr_men && dec_men;
  assign func_idle = input_idle && seq_idle && dec_idle;

  rbd_request_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_br_scale  (cfg_br_scale),
    .cfg_br_factor (cfg_br_factor),
    .br_load       (br_load),
    .br_load_half  (br_load_half),
    .br_load_tag   (br_load_tag),
    .br_full       (br_full),
    .br_full_half  (br_full_half),
    .br_release    (br_release),
    .dec_men       (dec_men),
    .dec_addr      (dec_addr),
    .dec_stall     (dec_stall),
    .dec_dout      ({br_dout_high, br_dout_low}),
    .brec_valid    (brec_valid),
    .brec_ready    (brec_ready),
    .brec_data     (brec_data),
    .busy          (dec_busy),
    .bist_hold     (bist_active),
    .idle          (dec_idle)
  );

  rbd_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bist_start  (bist_start),
    .func_idle   (func_idle),
    .bist_active (bist_active),
    .bist_run    (bist_run),
    .refused     (bist_refused),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .dout_48     ({br_dout_high, br_dout_low, rng_dout}),
    .dout_32     (profile_dout),
    .bist_status (bist_status)
  );

  rbd_sram_256x48 #(.MUTANT(MUTANT)) u_br_buf01 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (br_wr_men || dec_men),
    .wen       (br_wr_men),
    .ren       (!br_wr_men),
    .addr      (br_wr_men ? br_wr_addr : dec_addr),
    .din       (br_wr_data),
    .bm        (48'hFFFF_FFFF_FFFF),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[39:32]),
    .bist_din  (bist_din[239:192]),
    .bist_bm   ({48{bist_bm[4]}}),
    .dout      (br_dout_low)
  );

endmodule
