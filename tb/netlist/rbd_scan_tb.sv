`timescale 1ns/1ps

// Scan flush, capture and unload of the stitched netlist with the staggered group clocks
module rbd_scan_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int PER_GROUP = CHAINS / GROUPS;
  localparam realtime HALF_NS = 5.0;
  localparam realtime QUIET_NS = 40.0;
  localparam int MAX_SYNC = 16;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [1:0] scan_phase;
  wire tone_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  rbd_top dut (
    .clk         (clk),
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_phase  (scan_phase),
    .tone_valid  (1'b0),
    .tone_ready  (tone_ready),
    .tone_first  (1'b0),
    .tone_last   (1'b0),
    .tone_kind   (1'b0),
    .tone_tag    (8'd0),
    .tone_data   (96'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rbd_scan_enable_check #(
    .QUIET_NS (QUIET_NS)
  ) u_enable_check (
    .clk     (clk),
    .scan_en (scan_en)
  );

  // Pin check on every macro, bound by type, since RTL assertions vanish in synthesis
  localparam int MACROS = 10;

  bind RM_IHPSG13_1P_256x48_c2_bm_bist rbd_macro_pin_check #(
    .WIDTH (48)
  ) u_pin_check (
    .clk       (A_CLK),
    .test_mode (rbd_scan_tb.test_mode),
    .scan_en   (rbd_scan_tb.scan_en),
    .men       (A_MEN),
    .bist_men  (A_BIST_MEN),
    .bist_en   (A_BIST_EN),
    .dout      (A_DOUT)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist rbd_macro_pin_check #(
    .WIDTH (32)
  ) u_pin_check (
    .clk       (A_CLK),
    .test_mode (rbd_scan_tb.test_mode),
    .scan_en   (rbd_scan_tb.scan_en),
    .men       (A_MEN),
    .bist_men  (A_BIST_MEN),
    .bist_en   (A_BIST_EN),
    .dout      (A_DOUT)
  );

  // Probe of the layout, written by the run's script for a capture run: it binds a count of
  // clock edges by group to every scan flop, and samples the memory wrappers' kept input nets
  // before each capture pulse. A shift-only run gets an empty one, which keeps its activity
  // dump free of the counters.
  int pulse_group = 0;
  event report_groups;
  int capture_pulses = 0;

  rbd_scan_probe u_probe ();

  // Run settings
  int max_length = 0;
  int fill_edges;
  int pattern_edges;
  int unload_edges;
  bit bad_protocol = 1'b0;
  int sync_count = 0;
  int sync_chain [MAX_SYNC];
  int sync_position [MAX_SYNC];
  int sync_source [MAX_SYNC];
  int shift_cycles = 0;
  int chain_length [CHAINS];
  int captures = 1;

  // Stimulus and response per chain, one entry per shift edge of the chain's group.
  // A fill of zeros and a marker give each chain's length, and the random bits behind
  // the marker check every flop.
  bit load_stimulus [CHAINS][];
  bit unload_stimulus [CHAINS][];
  logic load_response [CHAINS][];
  logic unload_response [CHAINS][];
  logic unload_first [CHAINS];
  int length [CHAINS];

  int failures = 0;
  int phase = 0;
  int edges [GROUPS];
  int ticks = 0;
  bit unloading = 1'b0;
  int capture_tick [GROUPS];
  int capture_order [GROUPS];
  bit recording = 1'b1;
  int capture_round = 1;
  int unsigned fill_state = 32'h2545F491;

  task automatic fail(input string text);
    failures++;
    $display("SCAN ERROR %0t: %s", $realtime, text);
  endtask

  task automatic check_macro_pins();
    $display("SCAN MACROS checked %0d edges %0d violations %0d accesses %0d known outputs %0d known words %0d",
             rbd_macro_pin_totals::macros, rbd_macro_pin_totals::edges, rbd_macro_pin_totals::violations,
             rbd_macro_pin_totals::accesses, rbd_macro_pin_totals::known_outputs, rbd_macro_pin_totals::known_words);
    if (rbd_macro_pin_totals::macros != MACROS) begin
      fail($sformatf("%0d macros checked, not %0d", rbd_macro_pin_totals::macros, MACROS));
    end
    if (rbd_macro_pin_totals::edges == 0) begin
      fail("no macro clock edge in test mode");
    end
    if (rbd_macro_pin_totals::violations > 0) begin
      fail($sformatf("%0d macro pin violations in test mode", rbd_macro_pin_totals::violations));
    end
    if (rbd_macro_pin_totals::known_outputs > 0 || rbd_macro_pin_totals::known_words > 0) begin
      fail("macro outputs or array words known at capture");
    end
  endtask

  function automatic bit stimulus(input int chain, input int edge_index);
    if (unloading) begin
      return (edge_index < unload_edges) ? unload_stimulus[chain][edge_index] : 1'b0;
    end
    return (edge_index < fill_edges + pattern_edges) ? load_stimulus[chain][edge_index] : 1'b0;
  endfunction

  // Load of a further capture: the bit applied on a chain's edge e of max_length ends at
  // position max_length - e. The probe sets the bits that the script chose, the rest is
  // xorshift data.
  function automatic bit fill_bit(input int chain, input int edge_index);
    fill_state ^= fill_state << 13;
    fill_state ^= fill_state >> 17;
    fill_state ^= fill_state << 5;
    return u_probe.load_bit(capture_round, chain, max_length - edge_index, fill_state[16]);
  endfunction

  // Pattern: a marker, then xorshift bits with a seed per chain
  task automatic make_pattern(input int seed, ref bit pattern []);
    int unsigned state;
    state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    pattern[0] = 1'b1;
    for (int i = 1; i < pattern.size(); i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[i] = state[16];
    end
  endtask

  // One clk period. The counter value before the edge names the group that it clocks.
  task automatic tick(input bit shifting);
    int group;
    if (scan_phase !== 2'(phase)) begin
      fail($sformatf("scan_phase is %b, the counter should be %0d", scan_phase, phase));
    end
    group = phase;
    capture_tick[group] = ticks;
    pulse_group = group;
    if (!shifting) begin
      capture_pulses++;
      u_probe.sample(capture_pulses, group);
    end
    clk = 1'b1;
    #(HALF_NS);
    clk = 1'b0;
    phase = (phase + 1) % GROUPS;
    ticks++;
    if (shifting && !recording) begin
      for (int k = 0; k < PER_GROUP; k++) begin
        scan_in[group * PER_GROUP + k] = fill_bit(group * PER_GROUP + k, edges[group] + 1);
      end
      edges[group]++;
    end else if (shifting) begin
      for (int k = 0; k < PER_GROUP; k++) begin
        int chain;
        chain = group * PER_GROUP + k;
        if (unloading) begin
          unload_response[chain][edges[group]] = scan_out[chain];
        end else begin
          load_response[chain][edges[group]] = scan_out[chain];
        end
        scan_in[chain] = stimulus(chain, edges[group] + 1);
      end
      edges[group]++;
    end
    #(HALF_NS);
  endtask

  // scan_en changes with clk stopped on both sides
  task automatic set_scan_enable(input bit value);
    if (!bad_protocol) begin
      #(QUIET_NS);
    end
    scan_en = value;
    if (!bad_protocol) begin
      #(QUIET_NS + HALF_NS);
    end
  endtask

  task automatic shift(input int count);
    for (int g = 0; g < GROUPS; g++) begin
      edges[g] = 0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = stimulus(c, 0);
    end
    repeat (count * GROUPS) tick(1'b1);
  endtask

  // Random shift for the shift workload's activity. A fill of one chain length puts random
  // data into every flop, then the window's shifts are timed by two FIGURE lines.
  task automatic shift_window(input int fill, input int count);
    int accesses;
    for (int g = 0; g < GROUPS; g++) begin
      edges[g] = 0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = stimulus(c, 0);
    end
    repeat (fill * GROUPS) tick(1'b1);
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    accesses = rbd_macro_pin_totals::accesses;
    repeat (count * GROUPS) tick(1'b1);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    $display("SCAN WINDOW macro accesses %0d", rbd_macro_pin_totals::accesses - accesses);
  endtask

  // The random data must come out of each chain after its length from the chain report
  task automatic check_window();
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      wrong = 0;
      if (chain_length[c] < 1 || chain_length[c] > max_length) begin
        fail($sformatf("chain %0d: no length given", c));
        continue;
      end
      for (int j = chain_length[c] - 1; j < pattern_edges; j++) begin
        if (load_response[c][j] !== load_stimulus[c][j - chain_length[c] + 1]) begin
          if (wrong == 0) begin
            fail($sformatf("chain %0d: random bit %0d came out as %b", c, j - chain_length[c] + 1,
                           load_response[c][j]));
          end
          wrong++;
        end
      end
      $display("SCAN WINDOW %0d flops %0d random bits %0d wrong %0d", c, chain_length[c],
               pattern_edges - chain_length[c] + 1, wrong);
    end
  endtask

  // Checks of the load: length from the marker, then every bit behind it
  task automatic check_load();
    int shortest;
    int longest;
    shortest = 1 << 30;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int first;
      int wrong;
      first = -1;
      for (int j = fill_edges; j < fill_edges + pattern_edges; j++) begin
        if (load_response[c][j] === 1'b1) begin
          first = j;
          break;
        end
      end
      length[c] = (first < 0) ? 0 : first - fill_edges + 1;
      if (first < 0) begin
        fail($sformatf("chain %0d: the marker never reached scan_out in %0d shifts", c, pattern_edges));
        continue;
      end
      if (load_response[c][fill_edges - 1] !== 1'b0) begin
        fail($sformatf("chain %0d: scan_out is %b after the fill of zeros", c, load_response[c][fill_edges - 1]));
      end
      for (int j = fill_edges; j < first; j++) begin
        if (load_response[c][j] !== 1'b0) begin
          fail($sformatf("chain %0d: scan_out %b ahead of the marker, shift %0d", c, load_response[c][j], j));
          break;
        end
      end
      if (2 * length[c] > pattern_edges) begin
        fail($sformatf("chain %0d: %0d flops, too long for +max_length", c, length[c]));
      end
      wrong = 0;
      for (int j = first; j < fill_edges + pattern_edges; j++) begin
        if (load_response[c][j] !== load_stimulus[c][j - length[c] + 1]) begin
          if (wrong == 0) begin
            fail($sformatf("chain %0d: bit %0d of the pattern came out as %b", c, j - length[c] + 1 - fill_edges,
                           load_response[c][j]));
          end
          wrong++;
        end
      end
      $display("SCAN LENGTH %0d %0d pattern bits %0d wrong %0d", c, length[c],
               fill_edges + pattern_edges - first, wrong);
      shortest = (length[c] < shortest) ? length[c] : shortest;
      longest = (length[c] > longest) ? length[c] : longest;
    end
    if (longest * 100 > shortest * 105) begin
      fail($sformatf("chain lengths %0d to %0d differ by more than 5%%", shortest, longest));
    end
    $display("SCAN CHAINS %0d to %0d flops", shortest, longest);
  endtask

  // Reset synchronizer flops held zeros from the pattern while the load went on
  task automatic check_synchronizers();
    if (sync_count == 0) begin
      fail("no synchronizer positions given");
    end
    for (int i = 0; i < sync_count; i++) begin
      int c;
      int p;
      int zeros;
      c = sync_chain[i];
      p = sync_position[i];
      zeros = 0;
      if (c < 0 || c >= CHAINS || p < 1 || p > length[c]) begin
        fail($sformatf("synchronizer %0d: position %0d of chain %0d is outside the chain", i, p, c));
        continue;
      end
      for (int j = fill_edges + p - 1; j < fill_edges + pattern_edges - 1; j++) begin
        if (load_stimulus[c][j - p + 1] == 1'b0) begin
          zeros++;
        end
      end
      $display("SCAN SYNC %0d chain %0d position %0d held pattern zeros for %0d shifts", i, c, p, zeros);
      if (zeros == 0) begin
        fail($sformatf("synchronizer %0d never held a zero during the load", i));
      end
    end
  endtask

  function automatic logic captured_bit(input int chain, input int position);
    return (position == length[chain]) ? unload_first[chain] : unload_response[chain][length[chain] - 1 - position];
  endfunction

  function automatic bit loaded_bit(input int chain, input int position);
    return load_stimulus[chain][fill_edges + pattern_edges - position];
  endfunction

  // Capture into the synchronizers, whose values are known: a first stage (no source) loads 1,
  // a second stage its first stage, as loaded if that was clocked later in the capture and 1
  // if it was clocked earlier.
  task automatic check_synchronizer_capture();
    for (int i = 0; i < sync_count; i++) begin
      int c;
      int p;
      int s;
      logic expected;
      c = sync_chain[i];
      p = sync_position[i];
      s = sync_source[i];
      if (length[c] == 0 || p > length[c]) begin
        continue;
      end
      if (s < 0) begin
        expected = 1'b1;
      end else if (s >= sync_count) begin
        fail($sformatf("synchronizer %0d: no entry %0d for its first stage", i, s));
        continue;
      end else if (capture_order[sync_chain[s] / PER_GROUP] < capture_order[c / PER_GROUP]) begin
        expected = 1'b1;
      end else begin
        expected = loaded_bit(sync_chain[s], sync_position[s]);
      end
      $display("SCAN SYNC %0d captured %b, expected %b", i, captured_bit(c, p), expected);
      if (captured_bit(c, p) !== expected) begin
        fail($sformatf("synchronizer %0d captured %b, expected %b", i, captured_bit(c, p), expected));
      end
    end
  endtask

  // Checks of the unload: captured bits are counted, the new pattern must follow intact
  task automatic check_unload();
    int changed [GROUPS];
    int unknown [GROUPS];
    for (int g = 0; g < GROUPS; g++) begin
      changed[g] = 0;
      unknown[g] = 0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      int g;
      int wrong;
      string captured_bits;
      g = c / PER_GROUP;
      if (length[c] == 0) begin
        continue;
      end
      captured_bits = "";
      for (int i = 1; i <= length[c]; i++) begin
        logic captured;
        bit loaded;
        captured = captured_bit(c, i);
        loaded = loaded_bit(c, i);
        captured_bits = {captured_bits, $sformatf("%b", captured)};
        if (captured !== 1'b0 && captured !== 1'b1) begin
          unknown[g]++;
          $display("SCAN UNKNOWN chain %0d position %0d", c, i);
        end else if (captured != loaded) begin
          changed[g]++;
        end
      end
      $display("SCAN CAPTURED %0d %s", c, captured_bits);
      wrong = 0;
      for (int u = length[c] - 1; u < unload_edges; u++) begin
        if (unload_response[c][u] !== unload_stimulus[c][u - length[c] + 1]) begin
          if (wrong == 0) begin
            fail($sformatf("chain %0d: unload bit %0d came out as %b", c, u - length[c] + 1, unload_response[c][u]));
          end
          wrong++;
        end
      end
      $display("SCAN UNLOAD %0d pattern bits %0d wrong %0d", c, unload_edges - length[c] + 1, wrong);
    end
    for (int g = 0; g < GROUPS; g++) begin
      $display("SCAN CAPTURE group %0d changed %0d unknown %0d", g, changed[g], unknown[g]);
      if (changed[g] == 0) begin
        fail($sformatf("group %0d captured nothing", g));
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("max_length=%d", max_length) || max_length < 8) begin
      $error("SCAN ERROR: +max_length=N is needed");
      $finish;
    end
    bad_protocol = $test$plusargs("bad_protocol");
    for (int i = 0; i < MAX_SYNC; i++) begin
      int c;
      int p;
      int source;
      if ($value$plusargs($sformatf("sync_chain%0d=%%d", i), c)
          && $value$plusargs($sformatf("sync_position%0d=%%d", i), p)
          && $value$plusargs($sformatf("sync_source%0d=%%d", i), source)) begin
        sync_chain[sync_count] = c;
        sync_position[sync_count] = p;
        sync_source[sync_count] = source;
        sync_count++;
      end
    end

    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("captures=%d", captures));
    for (int c = 0; c < CHAINS; c++) begin
      chain_length[c] = 0;
      void'($value$plusargs($sformatf("chain_length%0d=%%d", c), chain_length[c]));
    end

    fill_edges = max_length;
    pattern_edges = 2 * max_length;
    unload_edges = 2 * max_length;
    if (shift_cycles > 0) begin
      fill_edges = 0;
      pattern_edges = max_length + shift_cycles;
    end
    for (int c = 0; c < CHAINS; c++) begin
      bit pattern [];
      load_stimulus[c] = new[fill_edges + pattern_edges];
      unload_stimulus[c] = new[unload_edges];
      load_response[c] = new[fill_edges + pattern_edges];
      unload_response[c] = new[unload_edges];
      pattern = new[pattern_edges];
      make_pattern(c + 1, pattern);
      for (int j = 0; j < fill_edges; j++) begin
        load_stimulus[c][j] = 1'b0;
      end
      for (int j = 0; j < pattern_edges; j++) begin
        load_stimulus[c][fill_edges + j] = pattern[j];
      end
      pattern = new[unload_edges];
      make_pattern(c + 101, pattern);
      unload_stimulus[c] = pattern;
    end

    // Reset with clk stopped: the counter starts at zero
    #(QUIET_NS);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(QUIET_NS);
    if (scan_phase !== 2'd0) begin
      fail($sformatf("scan_phase is %b in reset", scan_phase));
    end
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(QUIET_NS);

    // Shift workload: random data only, no capture
    if (shift_cycles > 0) begin
      set_scan_enable(1'b1);
      shift_window(max_length, shift_cycles);
      check_window();
      check_macro_pins();
      $display("SCAN PROTOCOL scan_en changes %0d violations %0d", u_enable_check.changes, u_enable_check.violations);
      if (u_enable_check.violations > 0) begin
        fail("scan_en protocol broken");
      end
      if (failures == 0) begin
        $display("SCAN PASS");
      end else begin
        $error("SCAN FAIL: %0d errors", failures);
      end
      $finish;
    end

    // Load
    set_scan_enable(1'b1);
    shift(fill_edges + pattern_edges);
    $display("SCAN loaded after %0d clk cycles", ticks);

    // Capture: four clk pulses, one for each group
    set_scan_enable(1'b0);
    repeat (GROUPS) tick(1'b0);
    capture_order = capture_tick;
    u_probe.captured(1);
    set_scan_enable(1'b1);

    // Unload
    unloading = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      unload_first[c] = scan_out[c];
    end
    shift(unload_edges);
    $display("SCAN unloaded after %0d clk cycles", ticks);

    // Further captures for the bypass words, each after a load that gives every fold term
    // the value that the others missed. They are read from the data-out flops' outputs,
    // not unloaded.
    recording = 1'b0;
    for (int r = 2; r <= captures; r++) begin
      capture_round = r;
      for (int g = 0; g < GROUPS; g++) begin
        edges[g] = 0;
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = fill_bit(c, 0);
      end
      repeat (max_length * GROUPS) tick(1'b1);
      set_scan_enable(1'b0);
      repeat (GROUPS) tick(1'b0);
      u_probe.captured(r);
      set_scan_enable(1'b1);
    end

    check_load();
    check_synchronizers();
    check_unload();
    check_synchronizer_capture();
    check_macro_pins();
    -> report_groups;
    #(HALF_NS);
    if (u_enable_check.changes < 3) begin
      fail($sformatf("scan_en changed only %0d times", u_enable_check.changes));
    end
    $display("SCAN PROTOCOL scan_en changes %0d violations %0d", u_enable_check.changes, u_enable_check.violations);
    if (u_enable_check.violations > 0) begin
      fail("scan_en protocol broken");
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
