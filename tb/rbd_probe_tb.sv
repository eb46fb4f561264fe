`timescale 1ns/1ps

// The top-level testbench with probes inside the design, for what the ports cannot show
module rbd_probe_tb;

  rbd_tb u_bench ();

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $error("probe %0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // FLAGS bit 4: the queue-stalled event and a clearing write in one clk cycle
  // ---------------------------------------------------------------------------

  // Sampled in the middle of each cycle and judged in the middle of the next, so the
  // register update on the edge between them is the one judged.
  localparam logic [9:0] INDEX_FLAGS = 10'h003;

  int meetings = 0;
  int clears = 0;
  bit meeting_pending = 1'b0;
  bit clear_pending = 1'b0;

  always @(negedge u_bench.clk) begin
    if (meeting_pending && u_bench.dut.u_regs.flags_q[4] !== 1'b1) begin
      fail("FLAGS bit 4 cleared in the cycle of a queue-stalled event");
    end
    if (clear_pending && u_bench.dut.u_regs.flags_q[4] !== 1'b0) begin
      fail("FLAGS bit 4 not cleared by a write of 1 in a cycle without an event");
    end
    meeting_pending = 1'b0;
    clear_pending = 1'b0;
    if (u_bench.rst_n === 1'b1 && u_bench.dut.u_regs.write_strobe === 1'b1
        && u_bench.dut.u_regs.index === INDEX_FLAGS && u_bench.dut.u_regs.held_data[4] === 1'b1) begin
      if (u_bench.dut.u_result.stalled !== u_bench.dut.u_regs.flag_set[4]) begin
        fail("the queue-stalled event does not reach FLAGS bit 4");
      end
      if (u_bench.dut.u_result.stalled === 1'b1) begin
        meetings++;
        meeting_pending = 1'b1;
        $display("probe %0.3f ns: FLAGS write of 1 to bit 4 in a cycle in which a record waits on the full queue",
                 $realtime);
      end else begin
        clears++;
        clear_pending = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memory wrappers in test mode
  // ---------------------------------------------------------------------------

  // Wrapper inputs are forced to random values in the bench's capture window. Four clk
  // cycles give every group clock one pulse, after which each data-out register must hold
  // the bypass word of the values it saw.
  localparam int WRAPPERS = 10;
  localparam int CAPTURES = 48;
  localparam string NAMES [WRAPPERS] = '{"u_rng_buf_a01", "u_rng_buf_a23", "u_rng_buf_b01", "u_rng_buf_b23",
                                         "u_br_buf01", "u_br_buf23", "u_profile0", "u_profile1", "u_profile2",
                                         "u_profile3"};

  logic        men [WRAPPERS];
  logic        wen [WRAPPERS];
  logic        ren [WRAPPERS];
  logic [7:0]  addr [WRAPPERS];
  logic [47:0] din [WRAPPERS];
  logic [47:0] bm [WRAPPERS];
  logic        bist_run [WRAPPERS];
  logic        bist_men [WRAPPERS];
  logic [47:0] dout [WRAPPERS];
  logic [2:0]  pins [WRAPPERS];

  int captures = 0;
  int pin_checks = 0;
  int enables_driven = 0;

  // The bit mask folds in only where it is functional, in the four ranging buffers.
  function automatic logic [47:0] bypass_word(int w);
    logic [47:0] word;
    word = din[w];
    if (w < 4) begin
      word = word ^ bm[w];
    end
    word[7:0] = word[7:0] ^ addr[w];
    word[8] = word[8] ^ wen[w];
    word[9] = word[9] ^ ren[w];
    word[10] = word[10] ^ men[w];
    if (w >= 6) begin
      word[47:32] = 16'd0;
    end
    return word;
  endfunction

  function automatic void draw(int w);
    men[w] = 1'($urandom);
    wen[w] = 1'($urandom);
    ren[w] = 1'($urandom);
    addr[w] = 8'($urandom);
    din[w] = {16'($urandom), 32'($urandom)};
    bm[w] = {16'($urandom), 32'($urandom)};
    bist_run[w] = 1'($urandom);
    bist_men[w] = 1'($urandom);
    if (w >= 6) begin
      din[w][47:32] = 16'd0;
      bm[w][47:32] = 16'd0;
    end
  endfunction

  `define RBD_PROBE_FORCE(W, NAME, WIDTH) \
    force u_bench.dut.NAME.men = men[W]; \
    force u_bench.dut.NAME.wen = wen[W]; \
    force u_bench.dut.NAME.ren = ren[W]; \
    force u_bench.dut.NAME.addr = addr[W]; \
    force u_bench.dut.NAME.din = din[W][WIDTH-1:0]; \
    force u_bench.dut.NAME.bm = bm[W][WIDTH-1:0]; \
    force u_bench.dut.NAME.bist_run = bist_run[W]; \
    force u_bench.dut.NAME.bist_men = bist_men[W];

  `define RBD_PROBE_RELEASE(NAME) \
    release u_bench.dut.NAME.men; \
    release u_bench.dut.NAME.wen; \
    release u_bench.dut.NAME.ren; \
    release u_bench.dut.NAME.addr; \
    release u_bench.dut.NAME.din; \
    release u_bench.dut.NAME.bm; \
    release u_bench.dut.NAME.bist_run; \
    release u_bench.dut.NAME.bist_men;

  `define RBD_PROBE_SAMPLE(W, NAME) \
    dout[W] = 48'(u_bench.dut.NAME.dout); \
    pins[W] = {u_bench.dut.NAME.u_macro.A_MEN, u_bench.dut.NAME.u_macro.A_BIST_MEN, u_bench.dut.NAME.u_macro.A_BIST_EN};

  function automatic void sample();
    `RBD_PROBE_SAMPLE(0, u_rng_buf_a01)
    `RBD_PROBE_SAMPLE(1, u_rng_buf_a23)
    `RBD_PROBE_SAMPLE(2, u_rng_buf_b01)
    `RBD_PROBE_SAMPLE(3, u_rng_buf_b23)
    `RBD_PROBE_SAMPLE(4, u_br_buf01)
    `RBD_PROBE_SAMPLE(5, u_br_buf23)
    `RBD_PROBE_SAMPLE(6, u_profile0)
    `RBD_PROBE_SAMPLE(7, u_profile1)
    `RBD_PROBE_SAMPLE(8, u_profile2)
    `RBD_PROBE_SAMPLE(9, u_profile3)
  endfunction

  // macro pins at every clk edge of the window
  function automatic void check_pins();
    sample();
    for (int w = 0; w < WRAPPERS; w++) begin
      pin_checks++;
      if (pins[w] !== 3'b000) begin
        fail($sformatf("%s: A_MEN, A_BIST_MEN, A_BIST_EN = %03b in test mode", NAMES[w], pins[w]));
      end
    end
  endfunction

  task automatic capture_test();
    for (int w = 0; w < WRAPPERS; w++) begin
      draw(w);
    end
    `RBD_PROBE_FORCE(0, u_rng_buf_a01, 48)
    `RBD_PROBE_FORCE(1, u_rng_buf_a23, 48)
    `RBD_PROBE_FORCE(2, u_rng_buf_b01, 48)
    `RBD_PROBE_FORCE(3, u_rng_buf_b23, 48)
    `RBD_PROBE_FORCE(4, u_br_buf01, 48)
    `RBD_PROBE_FORCE(5, u_br_buf23, 48)
    `RBD_PROBE_FORCE(6, u_profile0, 32)
    `RBD_PROBE_FORCE(7, u_profile1, 32)
    `RBD_PROBE_FORCE(8, u_profile2, 32)
    `RBD_PROBE_FORCE(9, u_profile3, 32)

    for (int c = 0; c < CAPTURES && u_bench.capture_window; c++) begin
      @(negedge u_bench.clk);
      for (int w = 0; w < WRAPPERS; w++) begin
        draw(w);
        enables_driven += int'(men[w]) + int'(bist_run[w] & bist_men[w]);
      end
      repeat (4) begin
        @(posedge u_bench.clk);
        #0.1;
        check_pins();
      end
      @(negedge u_bench.clk);
      sample();
      for (int w = 0; w < WRAPPERS; w++) begin
        if (dout[w] !== bypass_word(w)) begin
          fail($sformatf("%s: data-out 0x%012h in test mode, bypass word 0x%012h", NAMES[w], dout[w], bypass_word(w)));
        end
      end
      captures++;
    end

    `RBD_PROBE_RELEASE(u_rng_buf_a01)
    `RBD_PROBE_RELEASE(u_rng_buf_a23)
    `RBD_PROBE_RELEASE(u_rng_buf_b01)
    `RBD_PROBE_RELEASE(u_rng_buf_b23)
    `RBD_PROBE_RELEASE(u_br_buf01)
    `RBD_PROBE_RELEASE(u_br_buf23)
    `RBD_PROBE_RELEASE(u_profile0)
    `RBD_PROBE_RELEASE(u_profile1)
    `RBD_PROBE_RELEASE(u_profile2)
    `RBD_PROBE_RELEASE(u_profile3)
  endtask

  initial begin
    wait (u_bench.capture_window === 1'b1);
    if (u_bench.test_mode !== 1'b1 || u_bench.rst_n !== 1'b1) begin
      fail("the capture window opened outside test mode or in a core reset");
    end
    capture_test();
    $display("probe: %0d captures checked at %0d wrappers, %0d pin checks, %0d access enables driven",
             captures, WRAPPERS, pin_checks, enables_driven);
  end

  // ---------------------------------------------------------------------------
  // Register crossing under either reset
  // ---------------------------------------------------------------------------

  // While the request is out and the synchronized acknowledge is high, the APB half
  // may load its outputs from the response at any apb_clk edge, so the response must
  // hold still there, through a core reset too.
  int resets_in_response = 0;

  always @(u_bench.dut.u_regs.response_error or u_bench.dut.u_regs.response_data) begin
    if (u_bench.dut.u_regs.request === 1'b1 && u_bench.dut.u_regs.acknowledge_synced === 1'b1) begin
      fail("the response changed while the APB half could sample it");
    end
  end

  always @(negedge u_bench.rst_n) begin
    if (u_bench.dut.u_regs.request === 1'b1 && u_bench.dut.u_regs.acknowledge_synced === 1'b1) begin
      resets_in_response++;
    end
  end

  // A core reset raises the acknowledge and lowers the core's view in the APB half at
  // the same moment, and either synchronizer may resolve an edge later. The probe
  // makes the view late by one edge at every core reset. An access that the core did
  // not execute must still end with PSLVERR and 0.
  bit executed = 1'b0;
  int unexecuted_requests = 0;

  always @(posedge u_bench.clk) begin
    if (u_bench.dut.u_regs.execute === 1'b1) begin
      executed <= 1'b1;
    end
  end

  always @(posedge u_bench.dut.u_regs.request) begin
    executed <= 1'b0;
  end

  always @(negedge u_bench.rst_n) begin
    if (u_bench.test_mode !== 1'b1) begin
      force u_bench.dut.u_regs.u_core_alive_sync.stage = 1'b1;
      @(posedge u_bench.apb_clk);
      #0.1;
      release u_bench.dut.u_regs.u_core_alive_sync.stage;
    end
  end

  always @(posedge u_bench.apb_clk) begin
    if (u_bench.apb_pready === 1'b1 && u_bench.apb_pslverr === 1'b0
        && u_bench.dut.u_regs.request === 1'b0 && executed !== 1'b1) begin
      fail("an access that the core did not execute ended without PSLVERR");
    end
  end

  always @(negedge u_bench.rst_n) begin
    if (u_bench.dut.u_regs.request === 1'b1 && executed !== 1'b1) begin
      unexecuted_requests++;
    end
  end

  // An APB reset clears the request and sets the synchronized acknowledge at once, but
  // the two flops may see it at different times. The probe holds the synchronized
  // acknowledge low past the next apb_clk edge at every APB reset, and drives another
  // address and data on the idle bus meanwhile. The held access must not load while the
  // slave is in reset.
  int apb_resets = 0;

  always @(negedge u_bench.apb_rst_n) begin
    bit idle;
    idle = u_bench.apb_psel !== 1'b1;
    apb_resets++;
    force u_bench.dut.u_regs.u_acknowledge_sync.q = 1'b0;
    if (idle) begin
      force u_bench.dut.u_regs.apb_paddr = ~u_bench.apb_paddr;
      force u_bench.dut.u_regs.apb_pwdata = ~u_bench.apb_pwdata;
      force u_bench.dut.u_regs.apb_pwrite = ~u_bench.apb_pwrite;
    end
    @(posedge u_bench.apb_clk);
    #0.1;
    release u_bench.dut.u_regs.u_acknowledge_sync.q;
    if (idle) begin
      release u_bench.dut.u_regs.apb_paddr;
      release u_bench.dut.u_regs.apb_pwdata;
      release u_bench.dut.u_regs.apb_pwrite;
    end
  end

  logic [11:0] held_address_before;
  logic [7:0]  held_data_before;
  logic        held_write_before;

  always @(posedge u_bench.apb_clk) begin
    held_address_before = u_bench.dut.u_regs.held_address;
    held_data_before = u_bench.dut.u_regs.held_data;
    held_write_before = u_bench.dut.u_regs.held_write;
    if (u_bench.dut.apb_core_rst_n === 1'b0) begin
      #0.05;
      if (u_bench.dut.u_regs.held_address !== held_address_before || u_bench.dut.u_regs.held_data !== held_data_before
          || u_bench.dut.u_regs.held_write !== held_write_before) begin
        fail("the held access loaded while the APB half was in reset");
      end
    end
  end

  // Each case must have happened in the run that is meant to make it.
  final begin
    $display("probe: %0d core resets met a response the APB half could sample, %0d met an unexecuted request, %0d APB resets",
             resets_in_response, unexecuted_requests, apb_resets);
    if (u_bench.test_name == "apb" && (resets_in_response == 0 || unexecuted_requests == 0 || apb_resets == 0)) begin
      fail("run apb made no core reset in a response, no core reset of an unexecuted request or no APB reset");
    end
    $display("probe: %0d FLAGS clears met a queue-stalled event, %0d met none", meetings, clears);
    if (u_bench.test_name == "queue_full" && meetings == 0) begin
      fail("no FLAGS clear met a queue-stalled event in run queue_full");
    end
    if (u_bench.test_name == "bist" && captures != CAPTURES) begin
      fail($sformatf("%0d of %0d test mode captures checked in run bist", captures, CAPTURES));
    end
  end

endmodule
