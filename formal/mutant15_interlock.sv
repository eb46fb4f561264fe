// Start interlock of profile 0 at the top: in functional mode, while the BIST run register is
// set, the power unit and the peak search request no access to profile 0. The units that do not
// drive these requests are cut, so their outputs are free.

module mutant15_interlock (
  input  logic         apb_clk,
  input  logic         rst_n,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic         tone_last,
  input  logic         tone_kind,
  input  logic [7:0]   tone_tag,
  input  logic [95:0]  tone_data,
  input  logic         res_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata
);

  logic clk;

  formal_step_clock u_clock (
    .clk (clk)
  );

  // Functional operation: test mode stays low. Task interlock15_free drops this.
`ifndef TEST_MODE_FREE
  always_comb begin
    assume (!test_mode);
  end
`endif

  rbd_top u_top (
    .clk         (clk),
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (),
    .scan_phase  (),
    .tone_valid  (tone_valid),
    .tone_ready  (),
    .tone_first  (tone_first),
    .tone_last   (tone_last),
    .tone_kind   (tone_kind),
    .tone_tag    (tone_tag),
    .tone_data   (tone_data),
    .res_valid   (),
    .res_ready   (res_ready),
    .res_data    (),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );

`ifdef TRACE_REACH
  // Bad case of the trace search. Every pass of slot 0 requests profile 0, so the search
  // must end in a trace.
  always_comb begin
    assert (!(u_top.profile_men[0] && !test_mode));
  end
`else
  always_comb begin
    assert (!(u_top.bist_run && u_top.profile_men[0] && !test_mode));
  end
`endif

  // The trace search looks at the block alone, without the helpers
`ifndef TRACE_SEARCH

  // Helper invariants for the induction. BIST states: 0 idle, 2 run in, 3 march, 4 drain.
  // Sequencer states: 0 idle, 1 to 3 the pass, 15 the done record.
  logic pass_state;
  logic search_idle;
  logic power_idle;
  logic product_empty;

  assign pass_state = (u_top.u_sequencer.state >= 4'd1) && (u_top.u_sequencer.state <= 4'd3);
  assign search_idle = (u_top.u_peak_search.state == 3'd0) && !u_top.u_peak_search.reading
                       && !u_top.u_peak_search.search_men;
  assign power_idle = !u_top.u_power.processing && (u_top.u_power.ready == 5'd0)
                      && !u_top.u_power.port_men;
  assign product_empty = !u_top.u_sequencer.step_valid && !u_top.u_product.valid0
                         && !u_top.u_product.valid1 && !u_top.u_product.lane_valid;

  always_comb begin
    if (u_top.core_rst_n) begin
      assert (u_top.bist_active == (u_top.u_mbist.state != 3'd0));
      assert (u_top.bist_run == ((u_top.u_mbist.state >= 3'd2) && (u_top.u_mbist.state <= 3'd4)));
      assert (u_top.u_mbist.state <= 3'd6);
      assert (u_top.u_sequencer.processing == (u_top.u_sequencer.state != 4'd0));
      if (u_top.bist_active) begin
        assert (u_top.u_sequencer.state == 4'd0);
      end
      if (u_top.u_sequencer.state == 4'd0 || u_top.u_sequencer.state == 4'd15) begin
        assert (search_idle && power_idle && product_empty && !u_top.u_sequencer.collect);
      end

      // each state in its phase: pass 1 or 4, search 2 or 5, cancel 3, report 6
      if (pass_state) begin
        assert (u_top.u_sequencer.phase == 3'd1 || u_top.u_sequencer.phase == 3'd4);
      end
      if (u_top.u_sequencer.state == 4'd4 || u_top.u_sequencer.state == 4'd5) begin
        assert (u_top.u_sequencer.phase == 3'd2 || u_top.u_sequencer.phase == 3'd5);
      end
      if (u_top.u_sequencer.state >= 4'd6 && u_top.u_sequencer.state <= 4'd14) begin
        assert (u_top.u_sequencer.phase == 3'd3);
      end
      if (u_top.u_sequencer.state == 4'd15) begin
        assert (u_top.u_sequencer.phase == 3'd6);
      end
      if (u_top.u_sequencer.state == 4'd0) begin
        assert (u_top.u_sequencer.phase == 3'd0);
      end

      // the power unit collects in the passes only, and rests after each pass's drain
      if (u_top.u_sequencer.collect) begin
        assert (pass_state || u_top.u_sequencer.state == 4'd4);
      end
      if (!pass_state) begin
        assert (!u_top.u_power.processing && u_top.u_power.ready == 5'd0);
      end
      if (!pass_state && u_top.u_sequencer.state != 4'd4) begin
        assert (!u_top.u_power.port_men);
      end
      if (u_top.u_sequencer.state == 4'd4 && u_top.u_sequencer.collect) begin
        assert (product_empty);
      end
      if (u_top.u_sequencer.state == 4'd3 && u_top.u_sequencer.drain <= 4'd6) begin
        assert (product_empty);
      end

      // the peak search
      if (u_top.u_peak_search.reading || u_top.u_peak_search.search_men) begin
        assert (u_top.u_peak_search.state == 3'd1 || u_top.u_peak_search.state == 3'd3);
      end
      if (u_top.u_peak_search.done) begin
        assert (u_top.u_peak_search.state == 3'd0 && !u_top.u_peak_search.search_men);
      end
    end
  end

`endif

endmodule
