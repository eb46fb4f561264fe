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

`ifdef SCAN_FREE
  // With the scan enable free, the decoder's datapath registers load on every edge and can
  // take a differing word that no record uses. A second decoder reads the mutated register,
  // and the two must agree at every output.
  rbd_request_decoder u_decoder_mutant (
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
    .dec_men       (),
    .dec_addr      (),
    .dec_stall     (dec_stall),
    .dec_dout      ({br_dout_high, mutant_dout}),
    .brec_valid    (),
    .brec_ready    (brec_ready),
    .brec_data     (),
    .busy          (),
    .bist_hold     (bist_active),
    .idle          ()
  );
`endif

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

  // Reach of the checks: a decoder read, a BIST write that reloads the mutated register
  // alone, and the two registers apart
`ifdef COVER
  always_comb begin
    cover (u_decoder.data_valid);
    cover (extra_load);
    cover (differ);
  end
`endif

  // Start interlock: the decoder starts no work while the BIST is active and issues no read
  // while the run register is set, and collar 4 accesses the macro and compares only in the
  // march and its drain. The interlock task proves these from reset, with the decoder's own
  // order of reads bound into it, and the other tasks assume them.
  // BIST states: 0 idle, 2 run in, 3 march, 4 drain
  logic interlock;
  logic march;

  assign march = (u_mbist.state == 3'd3) || (u_mbist.state == 3'd4);

  assign interlock = !(bist_run && dec_men)
                     && (!bist_active || !u_decoder.busy)
                     && (bist_active == (u_mbist.state != 3'd0))
                     && (bist_run == (march || (u_mbist.state == 3'd2)))
                     && (!u_mbist.gen_collar[4].u_collar.bist_men || march)
                     && (!u_mbist.gen_collar[4].u_collar.compare_pending || march)
                     && (!u_mbist.gen_collar[4].u_collar.compare_valid || march);

  always_comb begin
`ifdef INTERLOCK_PROVE
    assert (interlock);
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

`ifdef SCAN_FREE
  // Data consumed by the decoder since its start
  logic consumed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed <= 1'b0;
    end else if (u_decoder.start) begin
      consumed <= 1'b0;
    end else if (u_decoder.data_valid) begin
      consumed <= 1'b1;
    end
  end

  logic accumulators_differ;
  logic held_differ;

  always_comb begin
    accumulators_differ = 1'b0;
    held_differ = 1'b0;
    for (int a = 0; a < 4; a++) begin
      accumulators_differ |= (u_decoder.accumulator_re[a] != u_decoder_mutant.accumulator_re[a])
                             || (u_decoder.accumulator_im[a] != u_decoder_mutant.accumulator_im[a]);
      held_differ |= (u_decoder.held_re[a] != u_decoder_mutant.held_re[a])
                     || (u_decoder.held_im[a] != u_decoder_mutant.held_im[a]);
    end
  end

  always_comb begin
    // the decoders agree at their outputs and in every control and result register
    assert (u_decoder.brec_valid == u_decoder_mutant.brec_valid);
    assert (u_decoder.brec_data == u_decoder_mutant.brec_data);
    assert (u_decoder.br_release == u_decoder_mutant.br_release);
    assert (u_decoder.dec_men == u_decoder_mutant.dec_men);
    assert (u_decoder.dec_addr == u_decoder_mutant.dec_addr);
    assert (u_decoder.busy == u_decoder_mutant.busy);
    assert (u_decoder.idle == u_decoder_mutant.idle);
    assert (u_decoder.shadow_scale[0] == u_decoder_mutant.shadow_scale[0]);
    assert (u_decoder.shadow_scale[1] == u_decoder_mutant.shadow_scale[1]);
    assert (u_decoder.shadow_factor[0] == u_decoder_mutant.shadow_factor[0]);
    assert (u_decoder.shadow_factor[1] == u_decoder_mutant.shadow_factor[1]);
    assert (u_decoder.shadow_tag[0] == u_decoder_mutant.shadow_tag[0]);
    assert (u_decoder.shadow_tag[1] == u_decoder_mutant.shadow_tag[1]);
    assert ({u_decoder.pending, u_decoder.older, u_decoder.half, u_decoder.scale, u_decoder.factor,
             u_decoder.tag} == {u_decoder_mutant.pending, u_decoder_mutant.older, u_decoder_mutant.half,
             u_decoder_mutant.scale, u_decoder_mutant.factor, u_decoder_mutant.tag});
    assert ({u_decoder.issue_active, u_decoder.phase, u_decoder.item, u_decoder.tile,
             u_decoder.tile_base, u_decoder.position, u_decoder.issue_negative, u_decoder.issue_first,
             u_decoder.issue_last, u_decoder.issue_item_start, u_decoder.issue_item_end,
             u_decoder.pause} == {u_decoder_mutant.issue_active, u_decoder_mutant.phase,
             u_decoder_mutant.item, u_decoder_mutant.tile, u_decoder_mutant.tile_base,
             u_decoder_mutant.position, u_decoder_mutant.issue_negative, u_decoder_mutant.issue_first,
             u_decoder_mutant.issue_last, u_decoder_mutant.issue_item_start,
             u_decoder_mutant.issue_item_end, u_decoder_mutant.pause});
    assert ({u_decoder.read_valid, u_decoder.data_valid, u_decoder.read_tags, u_decoder.data_tags,
             u_decoder.read_item_end, u_decoder.data_item_end} == {u_decoder_mutant.read_valid,
             u_decoder_mutant.data_valid, u_decoder_mutant.read_tags, u_decoder_mutant.data_tags,
             u_decoder_mutant.read_item_end, u_decoder_mutant.data_item_end});
    assert ({u_decoder.square_run, u_decoder.square_step, u_decoder.held_item_start,
             u_decoder.held_item_end, u_decoder.operand_valid, u_decoder.operand_item_start,
             u_decoder.operand_item_end, u_decoder.part_valid, u_decoder.part_item_start,
             u_decoder.part_item_end, u_decoder.product_valid, u_decoder.product_item_start,
             u_decoder.product_item_end} == {u_decoder_mutant.square_run, u_decoder_mutant.square_step,
             u_decoder_mutant.held_item_start, u_decoder_mutant.held_item_end,
             u_decoder_mutant.operand_valid, u_decoder_mutant.operand_item_start,
             u_decoder_mutant.operand_item_end, u_decoder_mutant.part_valid,
             u_decoder_mutant.part_item_start, u_decoder_mutant.part_item_end,
             u_decoder_mutant.product_valid, u_decoder_mutant.product_item_start,
             u_decoder_mutant.product_item_end});
    assert ({u_decoder.item_sum, u_decoder.item_done, u_decoder.post_phase, u_decoder.post_item,
             u_decoder.energy, u_decoder.energy_valid, u_decoder.energy_phase, u_decoder.energy_item}
            == {u_decoder_mutant.item_sum, u_decoder_mutant.item_done, u_decoder_mutant.post_phase,
             u_decoder_mutant.post_item, u_decoder_mutant.energy, u_decoder_mutant.energy_valid,
             u_decoder_mutant.energy_phase, u_decoder_mutant.energy_item});
    assert ({u_decoder.total, u_decoder.best_energy, u_decoder.best_preamble, u_decoder.threshold_high,
             u_decoder.multiply_count, u_decoder.multiply_run, u_decoder.detections,
             u_decoder.best_message, u_decoder.message} == {u_decoder_mutant.total,
             u_decoder_mutant.best_energy, u_decoder_mutant.best_preamble,
             u_decoder_mutant.threshold_high, u_decoder_mutant.multiply_count,
             u_decoder_mutant.multiply_run, u_decoder_mutant.detections,
             u_decoder_mutant.best_message, u_decoder_mutant.message});

    // datapath registers may differ only where nothing reads them before they reload
    if (u_decoder.square_run) begin
      assert (!held_differ);
    end
    if (u_decoder.operand_valid) begin
      assert (u_decoder.operand == u_decoder_mutant.operand);
    end
    if (u_decoder.part_valid) begin
      assert ({u_decoder.part_high, u_decoder.part_cross, u_decoder.part_low}
              == {u_decoder_mutant.part_high, u_decoder_mutant.part_cross, u_decoder_mutant.part_low});
    end
    if (u_decoder.product_valid) begin
      assert (u_decoder.product == u_decoder_mutant.product);
    end
    if (rst_n && u_decoder.busy && (differ || accumulators_differ)) begin
      assert (!consumed && u_decoder.phase == 2'd0 && u_decoder.item == 5'd0 && u_decoder.tile == 2'd0);
      assert (!(u_decoder.data_valid && !u_decoder.data_tags[2]));
      assert (!(u_decoder.read_valid && !u_decoder.read_tags[2])
              || (u_decoder.data_valid && u_decoder.data_tags[2]));
    end
    if (rst_n && u_decoder.busy && !consumed) begin
      assert (u_decoder.phase == 2'd0 && u_decoder.item == 5'd0 && u_decoder.tile == 2'd0);
      assert (u_decoder.position <= 5'd3);
      assert (u_decoder.position <= 5'd1 || u_decoder.read_valid || u_decoder.data_valid);
      assert (u_decoder.position <= 5'd2 || u_decoder.data_valid);
      assert (!u_decoder.square_run && !u_decoder.operand_valid && !u_decoder.part_valid
              && !u_decoder.product_valid && !u_decoder.item_done);
      assert (!(u_decoder.data_valid && !u_decoder.data_tags[2]));
      assert (!(u_decoder.read_valid && !u_decoder.read_tags[2])
              || (u_decoder.data_valid && u_decoder.data_tags[2]));
      assert (!(u_decoder.dec_men && !u_decoder.issue_first) || u_decoder.read_valid
              || u_decoder.data_valid);
    end
  end
`endif
`endif

endmodule
