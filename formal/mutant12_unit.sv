// Mutant 12 beside the frozen BR buffer 0/1: the request decoder, the memory BIST and the
// frozen wrapper as in the block, and the mutated wrapper on the same inputs and read data,
// whose data-out register only the assertions read. Every other input of these units is free.

module mutant12_unit (
  input  logic         rst_n,
  input  logic         test_mode,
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
  input  logic         seq_idle
);

  logic clk;

  formal_step_clock u_clock (
    .clk (clk)
  );

`ifdef SCAN_LOW
  always_comb begin
    assume (!scan_en);
  end
`endif

  logic         dec_men;
  logic [7:0]   dec_addr;
  logic         dec_stall;
  logic         dec_idle;
  logic         func_idle;
  logic         bist_active;
  logic         bist_run;
  logic [9:0]   bist_men;
  logic [9:0]   bist_wen;
  logic [9:0]   bist_ren;
  logic [79:0]  bist_addr;
  logic [479:0] bist_din;
  logic [9:0]   bist_bm;
  logic [47:0]  frozen_dout;
  logic [47:0]  mutant_dout;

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
    .br_release    (),
    .dec_men       (dec_men),
    .dec_addr      (dec_addr),
    .dec_stall     (dec_stall),
    .dec_dout      ({br_dout_high, frozen_dout}),
    .brec_valid    (),
    .brec_ready    (brec_ready),
    .brec_data     (),
    .busy          (),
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
    .refused     (),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .dout_48     ({br_dout_high, frozen_dout, rng_dout}),
    .dout_32     (profile_dout),
    .bist_status ()
  );

  rbd_sram_256x48 #(.MUTANT(1'b0)) u_frozen (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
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
    .dout      (frozen_dout)
  );

  // The bad case reloads the mutated register after tone writes too, which the decoder can see
  // when a write stalls its read.
`ifdef FUNCTIONAL_RELOAD
  localparam logic RELOAD_ON_WRITE = 1'b1;
`else
  localparam logic RELOAD_ON_WRITE = 1'b0;
`endif

  rbd_sram_256x48 #(.MUTANT(1'b1)) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (br_wr_men || dec_men),
    .wen       (br_wr_men),
    .ren       (!br_wr_men || RELOAD_ON_WRITE),
    .addr      (br_wr_men ? br_wr_addr : dec_addr),
    .din       (br_wr_data),
    .bm        (48'hFFFF_FFFF_FFFF),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[39:32]),
    .bist_din  (bist_din[239:192]),
    .bist_bm   ({48{bist_bm[4]}}),
    .dout      (mutant_dout)
  );

  logic differ;
  logic extra_load;

  assign differ = frozen_dout != mutant_dout;
  assign extra_load = u_mutant.read_valid && !u_frozen.read_valid;

`ifdef COVER
  always_comb begin
    cover (u_decoder.data_valid);
    cover (differ);
    cover (u_mbist.gen_collar[4].u_collar.compare_valid);
    cover (extra_load);
  end
`endif

  // Start interlock: while the run register is set the decoder issues no read, and collar 4
  // accesses the macro and compares only in the march and its drain. The interlock task
  // proves these from reset, and the other tasks assume them.
  // BIST states: 0 idle, 2 run in, 3 march, 4 drain
  logic interlock;
  logic march;

  assign march = (u_mbist.state == 3'd3) || (u_mbist.state == 3'd4);

  assign interlock = !(bist_run && dec_men)
                     && (bist_active == (u_mbist.state != 3'd0))
                     && (bist_run == (march || (u_mbist.state == 3'd2)))
                     && (!u_mbist.gen_collar[4].u_collar.bist_men || march)
                     && (!u_mbist.gen_collar[4].u_collar.compare_pending || march)
                     && (!u_mbist.gen_collar[4].u_collar.compare_valid || march);

  always_comb begin
`ifdef INTERLOCK_PROVE
    assert (interlock);
    // the decoder starts no work while the BIST is active, and a decoder at rest has no read
    // in flight (the decoder's own order is checked beside this, bound into it)
    if (rst_n && bist_active) begin
      assert (!u_decoder.busy);
    end
`else
    assume (interlock);
`endif
  end

`ifndef INTERLOCK_PROVE
  always_comb begin
    // the two data-out registers agree wherever a unit reads them
    if (u_decoder.data_valid) begin
      assert (!differ);
    end
    if (u_mbist.gen_collar[4].u_collar.compare_valid) begin
      assert (!differ);
    end

    // a differing word is reloaded before any read in flight arrives
    if (differ) begin
      assert ((!u_decoder.read_valid || u_frozen.read_valid)
              && (!u_mbist.gen_collar[4].u_collar.compare_pending || u_frozen.read_valid));
    end
  end
`endif

endmodule
