`timescale 1ns/1ps

// Self-checking top-level testbench of rbd_top
module rbd_tb;

  localparam real APB_PERIOD_NS = 20.0;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_REGS = 256;
  localparam int MAX_RECORDS = 1024;
  localparam int APB_TIMEOUT = 400;
  localparam int GUARD_CYCLES = 3000;

  // apb_clk edges after a reset's release, counting the first rising edge as 1
  localparam int APB_RELEASE_EDGES = 6;
  localparam int CORE_RELEASE_EDGES = 5;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FLAGS = 12'h00C;
  localparam logic [11:0] ADDR_NCS = 12'h010;
  localparam logic [11:0] ADDR_ROOT0 = 12'h014;
  localparam logic [11:0] ADDR_SCALE = 12'h024;
  localparam logic [11:0] ADDR_FACTOR = 12'h028;
  localparam logic [11:0] ADDR_BR_SCALE = 12'h02C;
  localparam logic [11:0] ADDR_BR_FACTOR = 12'h030;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h034;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;

  // ID above the lane count: code, base revision 5, metal revision 0
  localparam logic [23:0] ID_UPPER = 24'h5242_50;

  // sequencer phases in STATUS
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_PASS_1 = 1;
  localparam int PHASE_CANCEL = 3;

  // record kinds
  localparam logic [3:0] KIND_DETECTION = 4'h1;
  localparam logic [3:0] KIND_DONE = 4'h2;
  localparam logic [3:0] KIND_REQUEST = 4'h3;
  localparam logic [3:0] KIND_ERROR = 4'hE;

  // clocks and resets
  real clk_period_ns = 7.142;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  longint cycle = 0;
  bit started = 1'b0;

  // top-level ports
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [1:0] scan_phase;

  logic tone_valid = 1'b0;
  wire tone_ready;
  logic tone_first = 1'b0;
  logic tone_last = 1'b0;
  logic tone_kind = 1'b0;
  logic [7:0] tone_tag = '0;
  logic [95:0] tone_data = '0;

  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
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
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_first  (tone_first),
    .tone_last   (tone_last),
    .tone_kind   (tone_kind),
    .tone_tag    (tone_tag),
    .tone_data   (tone_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rbd_tb_protocol u_protocol (
    .clk         (clk),
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .apb_rst_n   (apb_rst_n),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_first  (tone_first),
    .tone_last   (tone_last),
    .tone_kind   (tone_kind),
    .tone_tag    (tone_tag),
    .tone_data   (tone_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_phase  (scan_phase),
    .test_mode   (test_mode),
    .started     (started)
  );

  // run state
  string test_name = "";
  int errors = 0;
  longint watchdog_cycles = 400000;
  int lanes = 0;
  longint beats_accepted = 0;
  logic [31:0] last_status = '0;
  real last_beat_ns [int];
  real first_record_ns [int];

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // clock generation: clk from +period_ns, apb_clk at 50 MHz with an unrelated phase
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period_ns = value;
    end
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    wait (started);
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run %s still busy after %0d cycles, %0d beats accepted, last STATUS 0x%08h",
                   test_name, cycle, beats_accepted, last_status));
    report_missing();
    $display("BENCH FAIL watchdog");
    $fatal(1, "run %s hung", test_name);
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  bit apb_lock = 1'b0;
  int apb_waiting = 0;
  bit apb_master_reset = 1'b1;
  real apb_start_ns = 0.0;
  real apb_end_ns = 0.0;

  // The master shares the slave's reset, so it drops an access at once.
  always @(negedge apb_rst_n) begin
    if (apb_master_reset) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  // Inputs change on the falling edge and outputs are sampled on the rising edge, so
  // no simulator can order the bench and the design differently at one edge.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit completed,
                              input bit aligned = 1'b0);
    int waited;
    apb_waiting++;
    while (apb_lock) begin
      @(negedge apb_clk);
    end
    apb_lock = 1'b1;
    apb_waiting--;
    if (!aligned) begin
      @(negedge apb_clk);
    end
    rdata = '0;
    slverr = 1'b0;
    completed = 1'b0;
    apb_start_ns = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    if (apb_rst_n === 1'b1 || !apb_master_reset) begin
      @(negedge apb_clk);
      if (apb_rst_n === 1'b1 || !apb_master_reset) begin
        apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(posedge apb_clk);
          if (apb_rst_n !== 1'b1 && apb_master_reset) begin
            break;
          end
          if (apb_pready === 1'b1) begin
            completed = 1'b1;
            rdata = apb_prdata;
            slverr = apb_pslverr;
            break;
          end
          waited++;
          if (waited > APB_TIMEOUT) begin
            fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", addr));
            break;
          end
        end
      end
    end
    apb_end_ns = $realtime;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b1, addr, data, rdata, slverr, completed);
    if (!completed) begin
      fail($sformatf("APB write 0x%03h = 0x%08h did not complete", addr, data));
    end else if (slverr != expect_error) begin
      fail($sformatf("APB write 0x%03h = 0x%08h: PSLVERR %0d, expected %0d", addr, data, slverr, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, addr, '0, data, slverr, completed);
    if (!completed) begin
      fail($sformatf("APB read 0x%03h did not complete", addr));
    end else if (slverr != expect_error) begin
      fail($sformatf("APB read 0x%03h: PSLVERR %0d, expected %0d", addr, slverr, expect_error));
    end else if (slverr && data !== 32'd0) begin
      fail($sformatf("APB read 0x%03h ended with PSLVERR but returned 0x%08h", addr, data));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test cases from the reference model
  // ---------------------------------------------------------------------------

  logic [107:0] beat_memory [0:MAX_BEATS];
  logic [47:0] reg_memory [0:MAX_REGS];
  logic [47:0] second_reg_memory [0:MAX_REGS];
  logic [63:0] record_memory [0:MAX_RECORDS];
  int beat_count = 0;
  int reg_count = 0;
  int second_reg_count = 0;
  int record_count = 0;
  string case_name = "";

  logic [63:0] expected_ranging [$];
  logic [63:0] expected_request [$];
  logic [63:0] expected_error [$];
  int seen_ranging = 0;
  int seen_request = 0;
  int seen_error = 0;
  logic [7:0] request_tags [$];
  int total_ranging = 0;
  int total_request = 0;
  int total_error = 0;
  bit expect_limit_flag = 1'b0;

  // Tags are only echoed, so a run may flip tag bits in the beats and records alike.
  logic [7:0] tag_mask = 8'h00;

  // The model writes a records file for each lane count whose records differ from
  // those of eight lanes; the ID register tells which one applies.
  function automatic string records_path(string name);
    string path;
    int handle;
    path = $sformatf("tests/cases/%s.lanes%0d.records.hex", name, lanes);
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      return path;
    end
    return {"tests/cases/", name, ".records.hex"};
  endfunction

  function automatic int file_count(logic [107:0] first_word, int limit, string path);
    if ($isunknown(first_word) || first_word == '1 || first_word > 108'(limit)) begin
      fail($sformatf("%s is missing or too long", path));
      return 0;
    end
    return int'(first_word);
  endfunction

  task automatic load_case(input string name, input bit take_records = 1'b1);
    string path;
    int handle;
    case_name = name;
    beat_memory[0] = '1;
    reg_memory[0] = '1;
    second_reg_memory[0] = '1;
    record_memory[0] = '1;
    path = {"tests/cases/", name, ".beats.hex"};
    $readmemh(path, beat_memory);
    beat_count = file_count(beat_memory[0], MAX_BEATS, path);
    for (int i = 1; i <= beat_count; i++) begin
      beat_memory[i][103:96] = beat_memory[i][103:96] ^ tag_mask;
    end
    path = {"tests/cases/", name, ".regs.hex"};
    $readmemh(path, reg_memory);
    reg_count = file_count(108'(reg_memory[0]), MAX_REGS, path);
    path = records_path(name);
    $readmemh(path, record_memory);
    record_count = file_count(108'(record_memory[0]), MAX_RECORDS, path);
    for (int i = 1; i <= record_count; i++) begin
      record_memory[i][59:52] = record_memory[i][59:52] ^ tag_mask;
    end
    note($sformatf("case %s: %0d beats, %0d register writes, %0d records from %s",
                   name, beat_count, reg_count, record_count, path));

    // a second configuration goes in after the first opportunity
    second_reg_count = 0;
    path = {"tests/cases/", name, "_2.regs.hex"};
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(path, second_reg_memory);
      second_reg_count = file_count(108'(second_reg_memory[0]), MAX_REGS, path);
      note($sformatf("case %s: %0d more register writes after the first opportunity", name, second_reg_count));
    end
    if (take_records) begin
      expect_records(1, record_count);
    end
  endtask

  function automatic void expect_record(logic [63:0] record);
    case (record[63:60])
      KIND_DETECTION, KIND_DONE: begin
        expected_ranging.push_back(record);
        total_ranging++;
        if (record[63:60] == KIND_DONE && record[43:40] != 4'h0) begin
          expect_limit_flag = 1'b1;
        end
      end
      KIND_REQUEST: begin
        expected_request.push_back(record);
        total_request++;
      end
      KIND_ERROR: begin
        expected_error.push_back(record);
        total_error++;
      end
      default: fail($sformatf("case %s: expected record 0x%016h has no known kind", case_name, record));
    endcase
  endfunction

  task automatic expect_records(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      expect_record(record_memory[i]);
    end
  endtask

  function automatic string describe(logic [63:0] record);
    case (record[63:60])
      KIND_DETECTION: return $sformatf("detection tag=0x%02h pass=%0d slot=%0d code=%0d offset=%0d value=%0d",
                                       record[59:52], record[51], record[50:49], record[48:44], record[43:36], record[31:0]);
      KIND_DONE: return $sformatf("done tag=0x%02h count=%0d limit=%04b", record[59:52], record[51:44], record[43:40]);
      KIND_REQUEST: return $sformatf("request tag=0x%02h preamble=%0d message=0x%02h collision=%0d count=%0d energy=%0d",
                                     record[59:52], record[51:47], record[46:41], record[40], record[39:32], record[31:0]);
      KIND_ERROR: return $sformatf("error tag=0x%02h reason=%0d", record[59:52], record[51:48]);
      default: return $sformatf("unknown 0x%016h", record);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Result port: back-pressure and checking
  // ---------------------------------------------------------------------------

  // 0: always ready, 1: random half the cycles, 2: long stretches low, 3: held low,
  // 4: one record for each count in release_budget
  int ready_mode = 0;
  int ready_stretch = 0;
  int release_budget = 0;

  always @(negedge clk) begin
    if (!started) begin
      res_ready = 1'b0;
    end else begin
      case (ready_mode)
        0: res_ready = 1'b1;
        1: res_ready = $urandom_range(1, 0) == 1;
        3: res_ready = 1'b0;
        4: res_ready = release_budget > 0;
        default: begin
          if (ready_stretch > 0) begin
            ready_stretch = ready_stretch - 1;
          end else begin
            res_ready = !res_ready;
            ready_stretch = res_ready ? $urandom_range(40, 1) : $urandom_range(4000, 200);
          end
        end
      endcase
    end
  end

  function automatic void take_record(logic [63:0] record);
    logic [63:0] expected;
    if (!first_record_ns.exists(int'(record[59:52]))) begin
      first_record_ns[int'(record[59:52])] = $realtime;
    end
    case (record[63:60])
      KIND_DETECTION, KIND_DONE: begin
        seen_ranging++;
        if (expected_ranging.size() == 0) begin
          fail($sformatf("unexpected ranging record %0d: %s", seen_ranging, describe(record)));
        end else begin
          expected = expected_ranging.pop_front();
          if (record !== expected) begin
            fail($sformatf("ranging record %0d: got %s, expected %s", seen_ranging, describe(record), describe(expected)));
          end
        end
      end
      KIND_REQUEST: begin
        seen_request++;
        request_tags.push_back(record[59:52]);
        if (expected_request.size() == 0) begin
          fail($sformatf("unexpected request record %0d: %s", seen_request, describe(record)));
        end else begin
          expected = expected_request.pop_front();
          if (record !== expected) begin
            fail($sformatf("request record %0d: got %s, expected %s", seen_request, describe(record), describe(expected)));
          end
        end
      end
      KIND_ERROR: begin
        seen_error++;
        if (expected_error.size() == 0) begin
          fail($sformatf("unexpected error record %0d: %s", seen_error, describe(record)));
        end else begin
          expected = expected_error.pop_front();
          if (record !== expected) begin
            fail($sformatf("error record %0d: got %s, expected %s", seen_error, describe(record), describe(expected)));
          end
        end
      end
      default: fail($sformatf("record of unknown kind: 0x%016h", record));
    endcase
  endfunction

  always @(posedge clk) begin
    if (started && rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (ready_mode == 4 && release_budget > 0) begin
        release_budget--;
      end
      take_record(res_data);
    end
  end

  function automatic bit records_pending();
    return expected_ranging.size() != 0 || expected_request.size() != 0 || expected_error.size() != 0;
  endfunction

  function automatic void report_missing();
    if (expected_ranging.size() != 0) begin
      fail($sformatf("%0d ranging records missing of %0d, next %s", expected_ranging.size(), total_ranging, describe(expected_ranging[0])));
    end
    if (expected_request.size() != 0) begin
      fail($sformatf("%0d request records missing of %0d, next %s", expected_request.size(), total_request, describe(expected_request[0])));
    end
    if (expected_error.size() != 0) begin
      fail($sformatf("%0d error records missing of %0d, next %s", expected_error.size(), total_error, describe(expected_error[0])));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tone port
  // ---------------------------------------------------------------------------

  int tone_gap_percent = 0;
  bit tone_abort = 1'b0;
  bit tone_forbidden = 1'b0;
  bit tone_pending = 1'b0;
  bit tone_taken = 1'b0;
  logic [107:0] tone_queue [$];
  real last_accept_ns = 0.0;
  real tone_ready_rise_ns = 0.0;
  bit watch_ready_rise = 1'b0;
  logic tone_ready_before = 1'b0;

  // framing mirror for the sticky flags
  bit mirror_open = 1'b0;
  bit mirror_kind = 1'b0;
  logic [7:0] mirror_tag = '0;
  int mirror_count = 0;
  int mirror_stray = 0;
  int mirror_errors = 0;

  function automatic void mirror_beat(logic [107:0] beat);
    int expected_length;
    if (beat[106]) begin
      if (mirror_open) begin
        mirror_errors++;
      end
      mirror_open = 1'b1;
      mirror_kind = beat[104];
      mirror_tag = beat[103:96];
      mirror_count = 0;
    end else if (!mirror_open) begin
      mirror_stray++;
      return;
    end
    mirror_count++;
    expected_length = mirror_kind ? 108 : 144;
    if (beat[105] && mirror_count < expected_length) begin
      mirror_errors++;
      mirror_open = 1'b0;
    end else if (mirror_count == expected_length && !beat[105]) begin
      mirror_errors++;
      mirror_open = 1'b0;
    end else if (beat[105]) begin
      mirror_open = 1'b0;
      last_beat_ns[int'(mirror_tag)] = $realtime;
    end
  endfunction

  // a core reset loses the open opportunity and clears the flags
  always @(negedge rst_n) begin
    mirror_open = 1'b0;
    mirror_stray = 0;
    mirror_errors = 0;
  end

  // transfers on the rising edge
  always @(posedge clk) begin
    if (started && tone_valid === 1'b1 && tone_ready === 1'b1 && rst_n === 1'b1) begin
      beats_accepted++;
      last_accept_ns = $realtime;
      tone_taken = 1'b1;
      mirror_beat({1'b0, tone_first, tone_last, tone_kind, tone_tag, tone_data});
      if (tone_forbidden) begin
        fail("tone beat accepted while the port must be closed");
      end
    end
    if (tone_ready === 1'b1 && tone_ready_before !== 1'b1 && watch_ready_rise) begin
      tone_ready_rise_ns = $realtime;
      watch_ready_rise = 1'b0;
    end
    tone_ready_before = tone_ready;
  end

  task automatic drive_beat(logic [107:0] beat);
    tone_first = beat[106];
    tone_last = beat[105];
    tone_kind = beat[104];
    tone_tag = beat[103:96];
    tone_data = beat[95:0];
    tone_valid = 1'b1;
  endtask

  // the next beat goes on the port on the falling edge after the last one was taken
  always @(negedge clk) begin
    if (tone_abort) begin
      tone_queue.delete();
      tone_valid = 1'b0;
      tone_pending = 1'b0;
      tone_taken = 1'b0;
      tone_abort = 1'b0;
    end else begin
      if (tone_taken) begin
        tone_pending = 1'b0;
        tone_taken = 1'b0;
      end
      if (!tone_pending) begin
        if (tone_queue.size() > 0 && !(tone_gap_percent > 0 && $urandom_range(99, 0) < tone_gap_percent)) begin
          drive_beat(tone_queue.pop_front());
          tone_pending = 1'b1;
        end else begin
          tone_valid = 1'b0;
        end
      end
    end
  end

  task automatic queue_beats(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      tone_queue.push_back(beat_memory[i]);
    end
  endtask

  task automatic wait_beats();
    while (tone_queue.size() != 0 || tone_pending) begin
      @(posedge clk);
    end
  endtask

  // drops whatever the port holds or waits to send
  task automatic abort_beats();
    tone_abort = 1'b1;
    while (tone_abort) begin
      @(posedge clk);
    end
  endtask

  task automatic send_beats(input int first, input int last);
    queue_beats(first, last);
    wait_beats();
  endtask

  task automatic send_case();
    send_beats(1, beat_count);
  endtask

  // A beat with both tone_first and tone_last is a short opportunity, which makes one
  // error record right away. The result port register and the four-deep queue hold
  // five records while res_ready is low.
  localparam int QUEUE_ROOM = 5;
  int short_tag = 8'hB0;

  task automatic queue_short(input bit expected = 1'b1);
    tone_queue.push_back({1'b0, 1'b1, 1'b1, 1'b1, 8'(short_tag), 96'h0});
    if (expected) begin
      expect_record({KIND_ERROR, 8'(short_tag), 4'd1, 48'd0});
    end
    short_tag = (short_tag + 1) % 256;
  endtask

  task automatic send_shorts(input int count, input bit expected = 1'b1);
    for (int i = 0; i < count; i++) begin
      queue_short(expected);
    end
    wait_beats();
  endtask

  // Index of the last beat of the n-th complete opportunity (1-based), or 0.
  function automatic int opportunity_end(int n);
    int found = 0;
    for (int i = 1; i <= beat_count; i++) begin
      if (beat_memory[i][105]) begin
        found++;
        if (found == n) begin
          return i;
        end
      end
    end
    return 0;
  endfunction

  // Short and long opportunities of the loaded case that are followed by stray beats:
  // the beat that makes the error, its reason and the last stray beat after it.
  int error_beats [$];
  int error_reasons [$];
  int stray_ends [$];

  function automatic void find_stray_runs();
    bit open = 1'b0;
    int expected_length = 0;
    int count = 0;
    int error_beat = 0;
    int reason = 0;
    int stray_end = 0;
    error_beats.delete();
    error_reasons.delete();
    stray_ends.delete();
    for (int i = 1; i <= beat_count + 1; i++) begin
      if (i > beat_count || beat_memory[i][106]) begin
        if (stray_end != 0) begin
          error_beats.push_back(error_beat);
          error_reasons.push_back(reason);
          stray_ends.push_back(stray_end);
        end
        error_beat = 0;
        stray_end = 0;
        if (i > beat_count) begin
          break;
        end
        open = 1'b1;
        expected_length = beat_memory[i][104] ? 108 : 144;
        count = 0;
      end else if (!open) begin
        if (error_beat != 0) begin
          stray_end = i;
        end
        continue;
      end
      count++;
      if (beat_memory[i][105] && count < expected_length) begin
        open = 1'b0;
        error_beat = i;
        reason = 1;
      end else if (count == expected_length && !beat_memory[i][105]) begin
        open = 1'b0;
        error_beat = i;
        reason = 2;
      end else if (beat_memory[i][105]) begin
        open = 1'b0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  // Writes register entries first..last of the loaded case
  task automatic write_regs(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      apb_write(reg_memory[i][43:32], reg_memory[i][31:0]);
    end
  endtask

  task automatic configure_case();
    write_regs(1, reg_count);
  endtask

  task automatic set_enable(input bit value);
    if (!value) begin
      tone_forbidden = 1'b0;
    end
    apb_write(ADDR_CTRL, {31'd0, value});
  endtask

  // ---------------------------------------------------------------------------
  // Reset helpers
  // ---------------------------------------------------------------------------

  task automatic wait_clk(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) begin
      @(posedge apb_clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // STATUS polling
  // ---------------------------------------------------------------------------

  typedef struct {
    real start_ns;
    real end_ns;
    logic [31:0] value;
  } status_sample_t;

  status_sample_t samples [$];
  bit polling = 1'b0;
  bit poller_running = 1'b0;

  task automatic poll_status();
    logic [31:0] value;
    bit slverr;
    bit completed;
    status_sample_t sample;
    poller_running = 1'b1;
    while (polling) begin
      // other accesses go first
      while (apb_waiting > 0) begin
        @(posedge apb_clk);
      end
      apb_transfer(1'b0, ADDR_STATUS, '0, value, slverr, completed);
      if (completed && !slverr) begin
        sample.start_ns = apb_start_ns;
        sample.end_ns = apb_end_ns;
        sample.value = value;
        samples.push_back(sample);
        last_status = value;
      end else begin
        fail("STATUS read failed while polling");
      end
    end
    poller_running = 1'b0;
  endtask

  task automatic start_polling();
    samples.delete();
    polling = 1'b1;
    fork
      poll_status();
    join_none
  endtask

  task automatic stop_polling();
    polling = 1'b0;
    wait (!poller_running);
  endtask

  function automatic int status_phase(logic [31:0] value);
    return int'(value[11:8]);
  endfunction

  // Waits until STATUS shows the given phase, or fails after a number of reads.
  task automatic wait_phase(input int phase, input int reads);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      apb_read(ADDR_STATUS, value);
      if (status_phase(value) == phase) begin
        return;
      end
      wait_clk(20);
    end
    fail($sformatf("STATUS never showed phase %0d", phase));
  endtask

  // Waits for ranging and decoder idle with every set and half free.
  task automatic wait_idle(input int reads);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      apb_read(ADDR_STATUS, value);
      if (value[6:0] == 7'd0 && status_phase(value) == PHASE_IDLE) begin
        return;
      end
      wait_clk(200);
    end
    fail("the block never returned to idle");
  endtask

  // ---------------------------------------------------------------------------
  // End of a run
  // ---------------------------------------------------------------------------

  task automatic wait_records();
    while (records_pending()) begin
      @(posedge clk);
    end
  endtask

  task automatic check_flags(input bit bist_refused, input bit queue_full = 1'b0);
    logic [31:0] flags;
    logic [4:0] expected;
    expected = {queue_full, expect_limit_flag, bist_refused, mirror_stray != 0, mirror_errors != 0};
    apb_read(ADDR_FLAGS, flags);
    if (flags !== {27'd0, expected}) begin
      fail($sformatf("FLAGS 0x%08h, expected 0x%02h (queue full, limit, BIST refused, stray, framing)", flags, expected));
    end
  endtask

  task automatic finish_run();
    ready_mode = 0;
    wait_records();
    wait_clk(GUARD_CYCLES);
    report_missing();
    if (seen_ranging != total_ranging || seen_request != total_request || seen_error != total_error) begin
      fail($sformatf("record counts: ranging %0d of %0d, request %0d of %0d, error %0d of %0d",
                     seen_ranging, total_ranging, seen_request, total_request, seen_error, total_error));
    end
    note($sformatf("records: ranging %0d, request %0d, error %0d; beats accepted %0d",
                   seen_ranging, seen_request, seen_error, beats_accepted));
    if (u_protocol.failures != 0) begin
      fail($sformatf("%0d protocol assertion failures", u_protocol.failures));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  // Both resets fall shortly after time 0, so that every simulator sees an edge.
  initial begin
    #0.5;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end

  task automatic common_start();
    logic [31:0] id;
    #1.0;
    wait_clk(8);
    started = 1'b1;
    wait_clk(4);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    wait_clk(4);
    apb_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== ID_UPPER || lanes < 6 || lanes > 10) begin
      fail($sformatf("ID reads 0x%08h", id));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // case names
  localparam string CASE_WORKLOAD = "workload";
  localparam string CASE_BR_PAIR = "br_pair";
  localparam string CASE_BR_SINGLE = "br_single";
  localparam string CASE_BR_THRESHOLD = "br_threshold";
  localparam string CASE_TEN = "r3_ten";
  localparam string CASE_ONE_CODE = "r1_single";
  localparam string CASE_FRAMING = "framing";
  localparam string CASE_SET_B = "r2_set_b";

  // Sends the loaded case with its configuration; a second configuration is
  // written once the first opportunity is in.
  task automatic play_case();
    int split;
    configure_case();
    if (second_reg_count > 0) begin
      split = opportunity_end(1);
      send_beats(1, split);
      for (int i = 1; i <= second_reg_count; i++) begin
        apb_write(second_reg_memory[i][43:32], second_reg_memory[i][31:0]);
      end
      send_beats(split + 1, beat_count);
    end else begin
      send_beats(1, beat_count);
    end
  endtask

  // 1. Sustained ranging and request traffic, with the figures
  task automatic run_workload();
    logic [31:0] value;
    int window_slot;
    int first_index;
    int last_index;
    int full_groups;
    int slot;
    int group;
    int entries;
    int group_entries [16];
    int transients;
    int pass_end_index;
    real start_ns;
    real end_ns;
    watchdog_cycles = 700000;
    transients = 0;
    tag_mask = 8'hFC;
    load_case(CASE_WORKLOAD);
    start_polling();
    play_case();
    wait_records();
    stop_polling();

    // cancellation window: the first slot whose list fills every lane, within one
    // stretch of STATUS samples showing the cancellation of that slot
    window_slot = -1;
    first_index = -1;
    last_index = -1;
    for (int i = 0; i < samples.size() && window_slot < 0; i++) begin
      value = samples[i].value;
      if (status_phase(value) == PHASE_CANCEL && int'(value[23:20]) == lanes) begin
        window_slot = int'(value[13:12]);
        first_index = i;
      end
    end
    if (window_slot < 0) begin
      fail("no cancellation group with all lanes loaded was seen in STATUS");
    end else begin
      for (int i = first_index; i < samples.size(); i++) begin
        value = samples[i].value;
        if (status_phase(value) != PHASE_CANCEL || int'(value[13:12]) != window_slot) begin
          break;
        end
        if (int'(value[23:20]) == lanes) begin
          last_index = i;
        end
      end
      if (samples[first_index].value[19:16] != 4'd0) begin
        fail($sformatf("first full group seen in the cancellation of slot %0d is group %0d",
                       window_slot, samples[first_index].value[19:16]));
      end

      // every group inside the window reaches all lanes; a group is loaded one entry at a time
      for (int g = 0; g < 16; g++) begin
        group_entries[g] = -1;
      end
      full_groups = 0;
      for (int i = first_index; i <= last_index; i++) begin
        value = samples[i].value;
        group = int'(value[19:16]);
        entries = int'(value[23:20]);
        if (entries > group_entries[group]) begin
          group_entries[group] = entries;
        end
        if (entries < lanes) begin
          transients++;
        end
      end
      for (int g = 0; g < 16; g++) begin
        if (group_entries[g] >= 0) begin
          full_groups++;
          if (group_entries[g] != lanes) begin
            fail($sformatf("cancellation group %0d of slot %0d inside the window holds %0d entries, not %0d",
                           g, window_slot, group_entries[g], lanes));
          end
        end
      end
      if (first_index > 0) begin
        note($sformatf("STATUS before the window 0x%08h at %0.1f ns, first in it 0x%08h at %0.1f ns",
                       samples[first_index - 1].value, samples[first_index - 1].start_ns,
                       samples[first_index].value, samples[first_index].start_ns));
      end
      if (last_index + 1 < samples.size()) begin
        note($sformatf("STATUS last in the window 0x%08h at %0.1f ns, after it 0x%08h at %0.1f ns",
                       samples[last_index].value, samples[last_index].start_ns,
                       samples[last_index + 1].value, samples[last_index + 1].start_ns));
      end
      start_ns = samples[first_index].end_ns;
      end_ns = samples[last_index].start_ns;
      if (end_ns <= start_ns) begin
        fail("cancellation window is empty");
      end
      note($sformatf("cancellation of slot %0d: %0d full groups, %0d STATUS samples, %0d of them while a group was loaded",
                     window_slot, full_groups, last_index - first_index + 1, transients));
      $display("FIGURE cancel_start_ns %0.1f", start_ns);
      $display("FIGURE cancel_end_ns %0.1f", end_ns);

      // first correlation pass of the same opportunity, the last one before its
      // cancellation, for the IR map of a full pass
      pass_end_index = -1;
      for (int i = first_index - 1; i >= 0 && pass_end_index < 0; i--) begin
        value = samples[i].value;
        if (status_phase(value) == PHASE_PASS_1 && int'(value[13:12]) == window_slot) begin
          pass_end_index = i;
        end
      end
      last_index = pass_end_index;
      first_index = pass_end_index;
      for (int i = pass_end_index; i >= 0; i--) begin
        value = samples[i].value;
        if (status_phase(value) != PHASE_PASS_1 || int'(value[13:12]) != window_slot) begin
          break;
        end
        first_index = i;
      end
      if (first_index < 0 || last_index - first_index < 2) begin
        fail($sformatf("no correlation pass of slot %0d was seen in STATUS", window_slot));
      end else begin
        start_ns = samples[first_index].end_ns;
        end_ns = samples[last_index].start_ns;
        note($sformatf("first pass of slot %0d: %0d STATUS samples", window_slot, last_index - first_index + 1));
        $display("FIGURE pass_start_ns %0.1f", start_ns);
        $display("FIGURE pass_end_ns %0.1f", end_ns);
      end
    end

    check_status_order();
    check_full_bits(8'h01 ^ tag_mask, 2, 0);
    check_full_bits(8'h02 ^ tag_mask, 3, 0);
    check_full_bits(8'h03 ^ tag_mask, 4, 1);
    check_full_bits(8'h04 ^ tag_mask, 5, 1);

    apb_read(ADDR_ID, value);
    $display("FIGURE lanes %0d", value[7:0]);
    apb_read(ADDR_PASS_CYCLES, value);
    $display("FIGURE pass_cycles %0d", value[15:0]);
    if (int'(value[15:0]) < ((139 + lanes - 1) / lanes) * 139) begin
      fail($sformatf("PASS_CYCLES %0d is shorter than the pass schedule", value[15:0]));
    end
    if (int'(value[15:0]) * lanes > 2800 * 8) begin
      fail($sformatf("PASS_CYCLES %0d exceeds 2800 x 8 / %0d", value[15:0], lanes));
    end
    check_flags(1'b0);
  endtask

  // The sequencer's phases only move forward within an opportunity, and passes and
  // cancellation groups go in order; a short phase may fall between two samples.
  function automatic void check_status_order();
    int phase;
    int previous;
    int position;
    int previous_position;
    logic [31:0] value;
    previous = 0;
    previous_position = 0;
    for (int i = 0; i < samples.size(); i++) begin
      value = samples[i].value;
      phase = status_phase(value);
      if (phase > 6) begin
        fail($sformatf("STATUS 0x%08h shows phase %0d", value, phase));
      end
      if (phase < previous && !(previous >= 5 && phase <= 1)) begin
        fail($sformatf("STATUS phase went from %0d to %0d at %0.1f ns", previous, phase, samples[i].start_ns));
      end
      case (phase)
        1, 4: position = 4 * int'(value[13:12]) + int'(value[15:14]);
        3: position = 64 * int'(value[13:12]) + 4 * int'(value[19:16]) + int'(value[15:14]);
        default: position = 0;
      endcase
      if (phase == previous && position < previous_position) begin
        fail($sformatf("STATUS 0x%08h at %0.1f ns goes back in phase %0d", value, samples[i].start_ns, phase));
      end
      previous = phase;
      previous_position = position;
    end
  endfunction

  // A set or half shows full from its last beat until its processing ends, which is
  // after the opportunity's first record.
  function automatic void check_full_bits(logic [7:0] tag, int full_bit, bit request);
    real from_ns;
    real to_ns;
    int checked;
    logic [31:0] value;
    if (!last_beat_ns.exists(int'(tag)) || !first_record_ns.exists(int'(tag))) begin
      fail($sformatf("no last beat or no record for tag 0x%02h", tag));
      return;
    end
    from_ns = last_beat_ns[int'(tag)] + 4.0 * clk_period_ns;
    to_ns = first_record_ns[int'(tag)] - 40.0 * clk_period_ns;
    checked = 0;
    for (int i = 0; i < samples.size(); i++) begin
      value = samples[i].value;
      if (samples[i].start_ns > from_ns && samples[i].end_ns < to_ns) begin
        checked++;
        if (value[full_bit] !== 1'b1 || value[request ? 1 : 0] !== 1'b1) begin
          fail($sformatf("STATUS 0x%08h at %0.1f ns: tag 0x%02h is in flight, bits %0d and %0d must be set",
                         value, samples[i].start_ns, tag, full_bit, request ? 1 : 0));
        end
      end
    end
    if (checked == 0) begin
      fail($sformatf("no STATUS sample while tag 0x%02h was processed", tag));
    end
  endfunction

  // 2. Each reset alone in mid-traffic, and accesses in the first cycle after it
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] data;
    bit slverr;
    bit completed;
    int edges;
    longint base;
    watchdog_cycles = 250000;
    tag_mask = 8'h69;

    // core reset while a ranging opportunity is processed and request beats arrive
    load_case(CASE_ONE_CODE, 1'b0);
    configure_case();
    set_enable(1'b1);
    send_case();
    wait_phase(1, 400);

    // a request record waits at the result port
    load_case(CASE_BR_SINGLE, 1'b0);
    ready_mode = 3;
    send_case();
    while (res_valid !== 1'b1) begin
      @(posedge clk);
    end
    wait_clk(100);

    // short opportunities fill the queue behind it, and the last error record waits,
    // so the core reset meets FLAGS bit 4 set; these records are lost in the reset
    send_shorts(QUEUE_ROOM, 1'b0);
    wait_clk(10);
    apb_expect(ADDR_FLAGS, 32'h11);

    load_case(CASE_BR_SINGLE);
    base = beats_accepted;
    queue_beats(1, beat_count);
    while (beats_accepted < base + 40) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.37);
    if (res_valid !== 1'b1) begin
      fail("no record was waiting at the result port when the core reset came");
    end
    rst_n = 1'b0;
    tone_forbidden = 1'b1;
    abort_beats();
    ready_mode = 0;

    // the first beat waits at the port through the reset
    queue_beats(1, beat_count);
    apb_write(ADDR_NCS, 32'd21, 1'b1);
    apb_read(ADDR_ID, value, 1'b1);
    wait_clk(6);

    // release with a tone beat and an APB write in the first cycle
    @(negedge clk);
    rst_n = 1'b1;
    fork
      wait_beats();
      begin
        apb_transfer(1'b1, ADDR_NCS, 32'd22, data, slverr, completed);
        if (!completed) begin
          fail("APB write in the first cycle after the core reset did not complete");
        end
        apb_expect(ADDR_NCS, slverr ? 32'd13 : 32'd22);
        note($sformatf("APB write in the first cycle after the core reset: PSLVERR %0d", slverr));
        apb_expect(ADDR_CTRL, 32'd0);
        apb_expect(ADDR_STATUS, 32'd0);
        apb_expect(ADDR_FLAGS, 32'd0);
        for (int s = 0; s < 4; s++) begin
          apb_expect(ADDR_ROOT0 + 12'(4 * s), 32'(s + 1));
        end
        apb_expect(ADDR_SCALE, 32'd16);
        apb_expect(ADDR_FACTOR, 32'h40);
        apb_expect(ADDR_BR_SCALE, 32'd8);
        apb_expect(ADDR_BR_FACTOR, 32'h30);
        apb_expect(ADDR_PASS_CYCLES, 32'd0);
        tone_forbidden = 1'b0;
        configure_case();
        set_enable(1'b1);
      end
    join
    wait_records();

    // a stall that sets FLAGS bit 4 and ends before the APB resets
    ready_mode = 3;
    send_shorts(QUEUE_ROOM + 1);
    wait_clk(10);
    ready_mode = 0;
    wait_records();

    // APB reset during request traffic and APB accesses; the core keeps running
    load_case(CASE_BR_SINGLE);
    base = beats_accepted;
    queue_beats(1, beat_count);
    while (beats_accepted < base + 30) begin
      @(posedge clk);
    end

    // the flag outlives an APB reset, read in the first cycle after it
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.37);
    apb_rst_n = 1'b0;
    wait_apb(3);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_FLAGS, '0, value, slverr, completed, 1'b1);
    if (!completed || slverr || value !== 32'h11) begin
      fail($sformatf("FLAGS read in the first cycle after an APB reset: completed %0d, PSLVERR %0d, 0x%08h, expected 0x11",
                     completed, slverr, value));
    end

    apb_write(ADDR_SCALE, 32'd21);
    apb_write(ADDR_ROOT0, 32'd66);
    fork
      begin
        apb_transfer(1'b1, ADDR_ROOT0, 32'd77, data, slverr, completed);
        if (completed) begin
          fail("APB write completed across the APB reset");
        end
      end
      begin
        @(posedge apb_clk);
        wait_apb(2);
        #(APB_PERIOD_NS * 0.41);
        apb_rst_n = 1'b0;
      end
    join
    wait_apb(4);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_read(ADDR_ROOT0, value);
    if (value != 32'd66 && value != 32'd77) begin
      fail($sformatf("ROOT0 reads %0d after an APB reset inside a write of 77 over 66", value));
    end

    wait_apb(4);

    // an access held by a master outside the reset waits, then completes normally
    apb_master_reset = 1'b0;
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.23);
    apb_rst_n = 1'b0;
    fork
      begin
        apb_transfer(1'b1, ADDR_ROOT0, 32'd99, data, slverr, completed);
        if (!completed || slverr) begin
          fail($sformatf("APB write pending over the APB reset release: completed %0d, PSLVERR %0d", completed, slverr));
        end
      end
      begin
        wait_apb(6);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    apb_master_reset = 1'b1;
    apb_expect(ADDR_ROOT0, 32'd99);

    // release with a write in the first cycle
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.61);
    apb_rst_n = 1'b0;
    wait_apb(3);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_transfer(1'b1, ADDR_ROOT0, 32'd55, data, slverr, completed, 1'b1);
    if (!completed || slverr) begin
      fail($sformatf("APB write in the first cycle after the APB reset: completed %0d, PSLVERR %0d", completed, slverr));
    end
    apb_read(ADDR_ROOT0, value);
    if (value != 32'd55) begin
      fail($sformatf("ROOT0 reads %0d after the write behind the APB reset, expected 55", value));
    end

    // the register file kept its values
    apb_expect(ADDR_CTRL, 32'd1);
    apb_expect(ADDR_SCALE, 32'd21);
    apb_expect(ADDR_FLAGS, 32'h11);
    wait_beats();
    wait_records();

    // APB release counted at the port, with an access held over it: with the core
    // running it is answered no earlier than edge 6, with the core in reset on edge 6
    apb_master_reset = 1'b0;
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.3);
    apb_rst_n = 1'b0;
    fork
      apb_transfer(1'b1, ADDR_ROOT0, 32'd44, data, slverr, completed);
      begin
        wait_apb(3);
        release_apb(edges);
      end
    join
    note($sformatf("APB release with the core running: access ends on apb_clk edge %0d, PSLVERR %0d", edges, slverr));
    if (edges < APB_RELEASE_EDGES || !completed || slverr) begin
      fail($sformatf("access held over the APB release ended on edge %0d, PSLVERR %0d", edges, slverr));
    end
    apb_expect(ADDR_ROOT0, 32'd44);

    @(negedge clk);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      apb_transfer(1'b1, ADDR_ROOT0, 32'd45, data, slverr, completed);
      begin
        wait_apb(3);
        release_apb(edges);
      end
    join
    apb_master_reset = 1'b1;
    note($sformatf("APB release with the core in reset: access ends on apb_clk edge %0d, PSLVERR %0d", edges, slverr));
    if (edges != APB_RELEASE_EDGES || !completed || !slverr) begin
      fail($sformatf("access held over the APB release in a core reset ended on edge %0d, PSLVERR %0d, expected edge %0d with PSLVERR",
                     edges, slverr, APB_RELEASE_EDGES));
    end

    // core release counted in apb_clk edges: an access phase on edge 4 is refused,
    // one on edge 5 completes
    for (int edge_index = 4; edge_index <= 5; edge_index++) begin
      @(negedge apb_clk);
      rst_n = 1'b0;
      wait_apb(3);
      @(negedge apb_clk);
      rst_n = 1'b1;
      wait_apb(edge_index - 2);
      apb_transfer(1'b1, ADDR_ROOT0, 32'(60 + edge_index), data, slverr, completed);
      note($sformatf("core release: access phase on apb_clk edge %0d, PSLVERR %0d", edge_index, slverr));
      if (!completed || slverr != (edge_index < CORE_RELEASE_EDGES)) begin
        fail($sformatf("access phase on apb_clk edge %0d after the core release: completed %0d, PSLVERR %0d",
                       edge_index, completed, slverr));
      end
      apb_expect(ADDR_ROOT0, slverr ? 32'd1 : 32'(60 + edge_index));
    end
    check_flags(1'b0);
  endtask

  // Releases apb_rst_n on a falling edge and counts apb_clk rising edges from there
  // until the one on which the master sees apb_pready.
  task automatic release_apb(output int edges);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge apb_clk);
      edges++;
    end while (apb_pready !== 1'b1 && edges < APB_TIMEOUT);
  endtask

  // 3. Register file, and resets at every phase of a register handshake
  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit slverr;
    bit completed;
    real length_ns;
    real step_ns;
    real read_step_ns;
    int steps;
    int read_steps;
    int kept_old;
    int took_new;
    watchdog_cycles = 200000;

    // reset values
    apb_expect(ADDR_CTRL, 32'd0);
    apb_expect(ADDR_STATUS, 32'd0, 32'h0000_0FFF);
    apb_expect(ADDR_FLAGS, 32'd0);
    apb_expect(ADDR_NCS, 32'd13);
    for (int s = 0; s < 4; s++) begin
      apb_expect(ADDR_ROOT0 + 12'(4 * s), 32'(s + 1));
    end
    apb_expect(ADDR_SCALE, 32'd16);
    apb_expect(ADDR_FACTOR, 32'h40);
    apb_expect(ADDR_BR_SCALE, 32'd8);
    apb_expect(ADDR_BR_FACTOR, 32'h30);
    apb_expect(ADDR_PASS_CYCLES, 32'd0);
    apb_expect(ADDR_BIST_STATUS, 32'd0);

    // fields and their ranges
    apb_write(ADDR_NCS, 32'd7);
    apb_expect(ADDR_NCS, 32'd7);
    apb_write(ADDR_NCS, 32'd139);
    apb_expect(ADDR_NCS, 32'd139);
    apb_write(ADDR_NCS, 32'd6, 1'b1);
    apb_write(ADDR_NCS, 32'd140, 1'b1);
    apb_expect(ADDR_NCS, 32'd139);
    for (int s = 0; s < 4; s++) begin
      apb_write(ADDR_ROOT0 + 12'(4 * s), 32'(138 - s));
      apb_write(ADDR_ROOT0 + 12'(4 * s), 32'd0, 1'b1);
      apb_write(ADDR_ROOT0 + 12'(4 * s), 32'd139, 1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      apb_expect(ADDR_ROOT0 + 12'(4 * s), 32'(138 - s));
    end
    apb_write(ADDR_SCALE, 32'd31);
    apb_write(ADDR_FACTOR, 32'hA5);
    apb_write(ADDR_BR_SCALE, 32'd5);
    apb_write(ADDR_BR_FACTOR, 32'h5A);
    apb_expect(ADDR_SCALE, 32'd31, 32'h1F);
    apb_expect(ADDR_FACTOR, 32'hA5, 32'hFF);
    apb_expect(ADDR_BR_SCALE, 32'd5, 32'h1F);
    apb_expect(ADDR_BR_FACTOR, 32'h5A, 32'hFF);

    // bits outside the fields and unaligned addresses are refused
    apb_write(ADDR_CTRL, 32'd2, 1'b1);
    apb_write(ADDR_SCALE, 32'h20, 1'b1);
    apb_write(ADDR_FACTOR, 32'h100, 1'b1);
    apb_write(ADDR_NCS, 32'h10D, 1'b1);
    apb_write(ADDR_FLAGS, 32'h10);
    apb_write(ADDR_FLAGS, 32'h20, 1'b1);
    apb_write(ADDR_FLAGS, 32'h40, 1'b1);
    apb_write(ADDR_FLAGS, 32'h80, 1'b1);
    apb_write(ADDR_FLAGS, 32'h110, 1'b1);
    apb_write(ADDR_BIST_CTRL, 32'd2, 1'b1);
    apb_write(ADDR_NCS + 12'd1, 32'd20, 1'b1);
    apb_read(ADDR_ROOT0 + 12'd2, value, 1'b1);
    apb_expect(ADDR_CTRL, 32'd0);
    apb_expect(ADDR_SCALE, 32'd31);
    apb_expect(ADDR_FACTOR, 32'hA5);
    apb_expect(ADDR_NCS, 32'd139);
    apb_expect(ADDR_BIST_CTRL, 32'd0);
    apb_expect(ADDR_BIST_STATUS, 32'd0);
    apb_expect(ADDR_FLAGS, 32'd0);

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_PASS_CYCLES, 32'hFFFF);
    apb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    apb_read(ADDR_ID, value);
    if (value[31:8] !== ID_UPPER) begin
      fail($sformatf("ID reads 0x%08h after a write", value));
    end
    apb_expect(ADDR_PASS_CYCLES, 32'd0);
    apb_expect(ADDR_BIST_STATUS, 32'd0);

    // unmapped addresses
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h038 : (i == 1) ? 12'h03C : (i == 2) ? 12'h048 : (i == 3) ? 12'h100 : 12'hFFC;
      apb_write(address, 32'h1234_5678, 1'b1);
      apb_read(address, value, 1'b1);
      if (value !== 32'd0) begin
        fail($sformatf("unmapped address 0x%03h reads 0x%08h", address, value));
      end
    end

    // sticky flags: a stray beat, cleared by writing one
    set_enable(1'b1);
    tone_queue.push_back({1'b0, 1'b0, 1'b0, 1'b0, 8'h3C, 96'h0});
    wait_beats();
    wait_clk(10);
    apb_expect(ADDR_FLAGS, 32'h2);
    apb_write(ADDR_FLAGS, 32'h1);
    apb_expect(ADDR_FLAGS, 32'h2);
    apb_write(ADDR_FLAGS, 32'h22, 1'b1);
    apb_expect(ADDR_FLAGS, 32'h2);
    apb_write(ADDR_FLAGS, 32'h12);
    apb_expect(ADDR_FLAGS, 32'h0);
    set_enable(1'b0);

    // length of one write handshake
    apb_transfer(1'b1, ADDR_ROOT0, 32'h25, data, slverr, completed);
    length_ns = apb_end_ns - apb_start_ns;
    note($sformatf("one register write takes %0.1f ns", length_ns));

    // APB reset at every phase of a write
    step_ns = 2.9;
    steps = int'((length_ns + 3.0 * APB_PERIOD_NS) / step_ns);
    kept_old = 0;
    took_new = 0;
    for (int k = 0; k < steps; k++) begin
      old_value = (k % 2 == 0) ? 32'h25 : 32'h5A;
      new_value = (k % 2 == 0) ? 32'h5A : 32'h25;
      apb_write(ADDR_ROOT0, old_value);
      fork
        begin
          apb_transfer(1'b1, ADDR_ROOT0, new_value, data, slverr, completed);
        end
        begin
          @(posedge apb_clk);
          #(step_ns * k);
          apb_rst_n = 1'b0;
        end
      join
      wait_apb(3);
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      apb_transfer(1'b0, ADDR_ROOT0, '0, value, slverr, completed, 1'b1);
      if (!completed || slverr) begin
        fail("read in the first cycle after an APB reset failed");
      end
      if (value == old_value) begin
        kept_old++;
      end else if (value == new_value) begin
        took_new++;
      end else begin
        fail($sformatf("ROOT0 reads 0x%08h after an APB reset %0.1f ns into a write of 0x%02h over 0x%02h",
                       value, step_ns * k, new_value, old_value));
      end
    end
    note($sformatf("APB reset sweep: %0d steps, old value kept %0d, new value taken %0d", steps, kept_old, took_new));
    if (kept_old == 0 || took_new == 0) begin
      fail("the APB reset sweep did not span a whole handshake");
    end

    // core reset at every phase of a write: nothing survives it
    for (int k = 0; k < steps; k += 2) begin
      fork
        begin
          apb_transfer(1'b1, ADDR_ROOT0, 32'h77, data, slverr, completed);
          if (!completed) begin
            fail("APB write across a core reset did not complete");
          end
        end
        begin
          @(posedge apb_clk);
          #(step_ns * k);
          rst_n = 1'b0;
          wait_clk(10);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      // an access within four apb_clk cycles of the release may still be refused
      wait_apb(5);
      apb_read(ADDR_ROOT0, value);
      if (value != 32'd1) begin
        fail($sformatf("ROOT0 reads 0x%08h after a core reset %0.1f ns into a write, expected the reset value 1",
                       value, step_ns * k));
      end
    end

    // core reset at every phase of a read: the whole word with OKAY, or PSLVERR and 0
    apb_read(ADDR_ID, old_value);
    read_step_ns = 1.1;
    read_steps = int'((length_ns + APB_PERIOD_NS) / read_step_ns);
    kept_old = 0;
    took_new = 0;
    for (int k = 0; k < read_steps; k++) begin
      fork
        begin
          apb_transfer(1'b0, ADDR_ID, '0, value, slverr, completed);
        end
        begin
          @(posedge apb_clk);
          #(read_step_ns * k);
          rst_n = 1'b0;
          wait_clk(10);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      if (!completed) begin
        fail($sformatf("APB read of ID across a core reset %0.1f ns in did not complete", read_step_ns * k));
      end else if (slverr ? (value !== 32'd0) : (value !== old_value)) begin
        fail($sformatf("APB read of ID across a core reset %0.1f ns in: PSLVERR %0d with 0x%08h, expected 0x%08h or PSLVERR with 0",
                       read_step_ns * k, slverr, value, old_value));
      end else if (slverr) begin
        took_new++;
      end else begin
        kept_old++;
      end
      wait_apb(5);
    end
    note($sformatf("core reset sweep of a read: %0d steps, whole word %0d, PSLVERR %0d", read_steps, kept_old, took_new));
    if (kept_old == 0 || took_new == 0) begin
      fail("the core reset sweep of a read did not span a whole handshake");
    end

    // the write in the first cycle after a core reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(5);
    @(negedge clk);
    rst_n = 1'b1;
    apb_transfer(1'b1, ADDR_ROOT0, 32'd9, data, slverr, completed);
    apb_expect(ADDR_ROOT0, slverr ? 32'd1 : 32'd9);
    apb_write(ADDR_ROOT0, 32'd10);
    apb_expect(ADDR_ROOT0, 32'd10);

    // Disabled and idle, a start would be taken, so BIST_CTRL = 0x11 must be refused
    // as a whole and start nothing; 0x01 then starts a run.
    wait_clk(10);
    apb_write(ADDR_BIST_CTRL, 32'h11, 1'b1);
    wait_clk(20);
    apb_expect(ADDR_BIST_STATUS, 32'd0);
    apb_expect(ADDR_STATUS, 32'd0, 32'h0000_0080);
    apb_expect(ADDR_FLAGS, 32'd0);
    apb_write(ADDR_BIST_CTRL, 32'h1);
    apb_read(ADDR_BIST_STATUS, value);
    if (value[17] !== 1'b1 && value[16] !== 1'b1) begin
      fail($sformatf("BIST_CTRL = 1 after the refused 0x11 started no run: BIST_STATUS 0x%08h", value));
    end
    for (int polls = 0; polls < 100 && value[16] !== 1'b1; polls++) begin
      wait_clk(100);
      apb_read(ADDR_BIST_STATUS, value);
    end
    if (value[16] !== 1'b1 || value[9:0] !== 10'd0) begin
      fail($sformatf("BIST after the refused 0x11: BIST_STATUS 0x%08h", value));
    end
  endtask

  // 4. Two request opportunities back to back, one with a collision, then preambles
  // just above and just below a threshold factor with a nonzero fraction, then both
  // halves waiting together
  task automatic run_br_pair();
    logic [31:0] value;
    watchdog_cycles = 60000;
    tag_mask = 8'hC3;
    load_case(CASE_BR_PAIR);
    play_case();
    wait_records();
    load_case(CASE_BR_THRESHOLD);
    play_case();
    wait_records();

    // Both halves full at once: five error records fill the held result port and
    // queue, so the decoder keeps its first record while the other half completes
    // and the released one refills. The half that completed first must go first.
    ready_mode = 3;
    for (int i = 0; i < 5; i++) begin
      tone_queue.push_back({1'b0, 1'b1, 1'b1, 1'b1, 8'(8'h90 + i), 96'h0});
      expect_record({KIND_ERROR, 8'(8'h90 + i), 4'd1, 48'd0});
    end
    load_case(CASE_BR_PAIR);
    queue_beats(1, beat_count);
    load_case(CASE_BR_SINGLE);
    queue_beats(1, beat_count);
    wait_beats();
    wait_clk(10);
    apb_read(ADDR_STATUS, value);
    if (value[5:4] !== 2'b11 || value[1] !== 1'b1) begin
      fail($sformatf("both BR halves were not full behind the held record: STATUS 0x%08h", value));
    end
    note($sformatf("both BR halves full behind a held record: STATUS 0x%08h", value));
    apb_read(ADDR_FLAGS, value);
    if (value[4] !== 1'b1) begin
      fail($sformatf("FLAGS 0x%08h while a request record waits on a full queue, expected bit 4 set", value));
    end
    ready_mode = 0;
    wait_records();
    note($sformatf("last three request records by tag: 0x%02h 0x%02h 0x%02h", request_tags[request_tags.size() - 3],
                   request_tags[request_tags.size() - 2], request_tags[request_tags.size() - 1]));
    check_flags(1'b0, 1'b1);
  endtask

  // 5. A slot with ten detections and the limit flag
  task automatic run_limit();
    watchdog_cycles = 250000;
    tag_mask = 8'hA5;
    load_case(CASE_TEN);
    play_case();
    wait_records();
    check_flags(1'b0);
  endtask

  // 6. A lone code: the second pass finds nothing
  task automatic run_one_code();
    watchdog_cycles = 250000;
    tag_mask = 8'h5A;
    load_case(CASE_ONE_CODE);
    play_case();
    wait_records();
    check_flags(1'b0);
  endtask

  // Lands a BIST start request on the core near the clk cycle in which beat 'index'
  // is offered: the beat follows the start of the APB write by 'lead' clk cycles.
  task automatic start_near_beat(input int index, input int lead);
    if (index > 1) begin
      send_beats(1, index - 1);
    end
    fork
      apb_write(ADDR_BIST_CTRL, 32'd1);
    join_none
    wait (apb_psel === 1'b1 && apb_paddr == ADDR_BIST_CTRL);
    wait_clk(lead);
    send_beats(index, beat_count);
  endtask

  task automatic expect_refused();
    logic [31:0] value;
    wait (!apb_lock);
    apb_read(ADDR_FLAGS, value);
    if (value[2] !== 1'b1) begin
      fail("BIST start while traffic was in flight was not refused");
    end
    apb_write(ADDR_FLAGS, 32'h4);
    apb_read(ADDR_BIST_STATUS, value);
    if (value[17] !== 1'b0 || value[16] !== 1'b0) begin
      fail($sformatf("BIST ran after a refused start: BIST_STATUS 0x%08h", value));
    end
  endtask

  // 7. Memory BIST with good memories
  task automatic run_bist();
    logic [31:0] value;
    real last_running_ns;
    real start_ns;
    int polls;
    int latency;
    longint pattern_start;
    watchdog_cycles = 450000;
    tag_mask = 8'h96;
    load_case(CASE_BR_SINGLE, 1'b0);
    configure_case();

    // latency of a register write as the core sees it: tone_ready follows ENABLE
    set_enable(1'b0);
    wait_clk(10);
    tone_forbidden = 1'b1;
    queue_beats(1, beat_count);
    fork
      apb_write(ADDR_CTRL, 32'd1);
    join_none
    wait (apb_psel === 1'b1);
    start_ns = $realtime;
    tone_forbidden = 1'b0;
    wait (tone_ready === 1'b1);
    latency = int'(($realtime - start_ns) / clk_period_ns);
    note($sformatf("ENABLE reaches tone_ready %0d clk cycles after PSEL", latency));
    wait_beats();
    expect_records(1, record_count);
    wait_records();

    // start requests around the first beat of an opportunity
    for (int lead = latency - 3; lead <= latency + 1; lead++) begin
      start_near_beat(1, lead);
      expect_records(1, record_count);
      expect_refused();
      wait_records();
    end

    // start requests around the cycle after tone_last
    for (int lead = latency - 3; lead <= latency + 1; lead++) begin
      start_near_beat(opportunity_end(1), lead);
      expect_records(1, record_count);
      expect_refused();
      wait_records();
    end

    // disabled right after the last beat, while the decoder still works
    wait_records();
    send_case();
    set_enable(1'b0);
    apb_write(ADDR_BIST_CTRL, 32'd1);
    expect_records(1, record_count);
    expect_refused();
    wait_records();

    // enabled and idle: refused
    set_enable(1'b1);
    wait_idle(100);
    apb_write(ADDR_BIST_CTRL, 32'd1);
    expect_refused();

    // disabled and idle: the run goes through while a beat waits at the port
    set_enable(1'b0);
    wait_idle(100);
    wait_clk(10);
    watch_ready_rise = 1'b1;
    tone_ready_rise_ns = 0.0;
    tone_forbidden = 1'b1;
    queue_beats(1, beat_count);
    apb_write(ADDR_BIST_CTRL, 32'd1);
    apb_read(ADDR_BIST_STATUS, value);
    if (value[17] !== 1'b1 || value[16] !== 1'b0 || value[9:0] !== 10'd0) begin
      fail($sformatf("BIST did not start cleanly: BIST_STATUS 0x%08h", value));
    end

    // a second start during the run is refused, ENABLE is stored but held back
    apb_write(ADDR_BIST_CTRL, 32'd1);
    tone_forbidden = 1'b0;
    apb_write(ADDR_CTRL, 32'd1);
    last_running_ns = 0.0;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, value);
      polls++;
      if (value[7] === 1'b1) begin
        last_running_ns = apb_start_ns;
      end else begin
        break;
      end
      if (polls > 2000) begin
        break;
      end
    end
    apb_read(ADDR_BIST_STATUS, value);
    if (value[16] !== 1'b1 || value[17] !== 1'b0) begin
      fail($sformatf("BIST not done after STATUS showed it inactive: BIST_STATUS 0x%08h", value));
    end
    if (value[9:0] !== 10'd0 || value[31:20] !== 12'd0) begin
      fail($sformatf("BIST reports failing memories: BIST_STATUS 0x%08h", value));
    end
    note($sformatf("BIST done: BIST_STATUS 0x%08h, active for %0d STATUS polls", value, polls));
    if (polls < 5) begin
      fail("BIST was active for too short a time to be a March run");
    end
    wait_beats();
    if (watch_ready_rise || tone_ready_rise_ns < last_running_ns) begin
      fail($sformatf("tone_ready rose at %0.1f ns, while STATUS showed BIST active at %0.1f ns",
                     tone_ready_rise_ns, last_running_ns));
    end
    expect_records(1, record_count);
    wait_records();

    // Functional patterns after the March: two ranging opportunities back to back, so
    // that the second fills set B while set A is processed, with a code on every root
    load_case(CASE_SET_B);
    pattern_start = cycle;
    play_case();

    // Ranging busy with sets A and B full. The read waits 20 cycles past the last beat,
    // so that no phase of the APB clock can take STATUS before set B shows full.
    wait_clk(20);
    apb_expect(ADDR_STATUS, 32'h0000_000D, 32'h0000_000D);
    wait_records();
    note($sformatf("case %s: %0d clk cycles from its first register write to its last record",
                   case_name, cycle - pattern_start));
    check_flags(1'b1);

    // The first opportunity's second pass sets the limit flag. It is cleared here, so
    // that the flags after test mode are judged as before.
    apb_write(ADDR_FLAGS, 32'h08);
    expect_limit_flag = 1'b0;
    check_flags(1'b1);

    run_test_mode();
    run_reset_in_march();
    check_flags(1'b0);
  endtask

  // Both resets asserted, then released, as the tester does around scan test
  task automatic assert_resets();
    @(negedge clk);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_clk(4);
  endtask

  task automatic release_resets();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    wait_clk(24);
  endtask

  // Test mode, entered and left only under both resets. With the resets released the
  // group clocks run staggered, and the register file, its APB slave and the BIST engine
  // all run on group 3's clock, which pulses on the clk edges that follow a scan_phase of
  // 3. A BIST run and tone writes there drive the macros' enables from inside, and the
  // memory model checks that no macro is accessed and A_BIST_EN stays 0. The RTL probe
  // bench loads the memory wrappers' inputs in the capture window and checks the bypass
  // words, which no port shows.
  localparam int CAPTURE_CYCLES = 260;
  localparam int TEST_MODE_BEATS = 40;
  bit capture_window = 1'b0;

  task automatic group3_edge();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (scan_phase !== 2'd3 && waited < 8);
    if (scan_phase !== 2'd3) begin
      fail("scan_phase never reached 3 in test mode");
    end
    @(posedge clk);
  endtask

  task automatic apb_write_test_mode(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    group3_edge();
    @(negedge clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    group3_edge();
    @(negedge clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      group3_edge();
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("APB write 0x%03h = 0x%08h in test mode: PREADY %b, PSLVERR %b", addr, data, apb_pready, apb_pslverr));
    end
    @(negedge clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic enter_test_mode();
    assert_resets();
    test_mode = 1'b1;
    #1.0;
    rbd_sram_rules::test_mode = 1'b1;
    wait_clk(8);
    @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_clk(100);
  endtask

  task automatic run_test_mode();
    logic [31:0] value;
    logic [3:0] phases;
    wait (!apb_lock);
    apb_lock = 1'b1;
    ready_mode = 3;
    enter_test_mode();

    // a BIST run: the collars drive A_BIST_MEN at every macro
    apb_write_test_mode(ADDR_BIST_CTRL, 32'd1);
    wait_clk(400);

    // tone writes to ranging set A and a BR half
    assert_resets();
    @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_clk(100);
    apb_write_test_mode(ADDR_CTRL, 32'd1);
    for (int i = 0; i < 2 * TEST_MODE_BEATS; i++) begin
      tone_queue.push_back({1'b0, i % TEST_MODE_BEATS == 0, 1'b0, i >= TEST_MODE_BEATS, 8'hD0, 96'(i * 32'h0101_0101)});
    end
    wait_beats();
    wait_clk(40);

    capture_window = 1'b1;
    phases = '0;
    repeat (CAPTURE_CYCLES) begin
      @(posedge clk);
      phases[scan_phase] = 1'b1;
    end
    capture_window = 1'b0;
    if (phases !== 4'hF) begin
      fail($sformatf("scan_phase took only the values %04b in test mode", phases));
    end

    assert_resets();
    rbd_sram_rules::test_mode = 1'b0;
    #1.0;
    test_mode = 1'b0;
    wait_clk(8);
    apb_lock = 1'b0;
    ready_mode = 0;
    release_resets();
    note($sformatf("test mode left under both resets, %0d tone beats offered in it", 2 * TEST_MODE_BEATS));

    // back in functional mode the March passes
    apb_write(ADDR_BIST_CTRL, 32'd1);
    wait_bist_done(value);
    if (value[9:0] !== 10'd0 || value[31:20] !== 12'd0) begin
      fail($sformatf("BIST after test mode: BIST_STATUS 0x%08h", value));
    end
  endtask

  task automatic wait_bist_done(output logic [31:0] value);
    int polls;
    polls = 0;
    do begin
      wait_clk(100);
      apb_read(ADDR_BIST_STATUS, value);
      polls++;
    end while (value[16] !== 1'b1 && polls < 100);
    if (value[16] !== 1'b1) begin
      fail($sformatf("BIST never finished: BIST_STATUS 0x%08h", value));
    end
  endtask

  // A core reset in the middle of a March clears the run register one cycle after a BIST
  // access, against the A_BIST_EN rule; the specification leaves the arrays undefined
  // then. The model's waiver is armed for that edge alone, and every macro must take it
  // exactly once. The wrapper's own assertion of the rule is held off by the reset.
  localparam int MARCH_RESET_CYCLES = 1200;

  task automatic run_reset_in_march();
    logic [31:0] value;
    apb_write(ADDR_BIST_CTRL, 32'd1);
    apb_read(ADDR_BIST_STATUS, value);
    if (value[17] !== 1'b1) begin
      fail($sformatf("BIST did not start for the core reset in a March: BIST_STATUS 0x%08h", value));
    end
    wait_clk(MARCH_RESET_CYCLES);
    rbd_sram_rules::core_reset_in_march_taken = 0;
    rbd_sram_rules::core_reset_in_march = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    wait_clk(4);
    rbd_sram_rules::core_reset_in_march = 1'b0;
    if (rbd_sram_rules::models == 0) begin
      note("the macro models check no A_BIST_EN rule, so the waiver for the core reset in a March is not judged");
    end else if (rbd_sram_rules::core_reset_in_march_taken != rbd_sram_rules::models) begin
      fail($sformatf("the core reset in a March was waived at %0d of %0d macros",
                     rbd_sram_rules::core_reset_in_march_taken, rbd_sram_rules::models));
    end else begin
      note($sformatf("core reset %0d cycles into a March: A_BIST_EN rule waived once at each of %0d macros",
                     MARCH_RESET_CYCLES, rbd_sram_rules::models));
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(24);
    apb_expect(ADDR_BIST_STATUS, 32'd0);

    // started again, the March passes
    apb_write(ADDR_BIST_CTRL, 32'd1);
    wait_bist_done(value);
    if (value[9:0] !== 10'd0 || value[31:20] !== 12'd0) begin
      fail($sformatf("BIST after the core reset in a March: BIST_STATUS 0x%08h", value));
    end
  endtask

  // 8. Result back-pressure and a full input
  longint input_stall_cycles = 0;
  longint output_stall_cycles = 0;

  always @(posedge clk) begin
    if (started && rst_n === 1'b1) begin
      if (tone_valid === 1'b1 && tone_ready !== 1'b1) begin
        input_stall_cycles++;
      end
      if (res_valid === 1'b1 && res_ready !== 1'b1) begin
        output_stall_cycles++;
      end
    end
  end

  // register writes of the loaded case that touch the given address only
  task automatic write_regs_at(input logic [11:0] address);
    for (int i = 1; i <= reg_count; i++) begin
      if (reg_memory[i][43:32] == address) begin
        apb_write(reg_memory[i][43:32], reg_memory[i][31:0]);
      end
    end
  endtask

  // Counts entries into a sequencer phase and returns at the n-th one.
  task automatic wait_phase_entry(input int phase, input int count);
    logic [31:0] value;
    int previous;
    int entries;
    previous = -1;
    entries = 0;
    while (entries < count) begin
      apb_read(ADDR_STATUS, value);
      if (status_phase(value) == phase && previous != phase) begin
        entries++;
      end
      previous = status_phase(value);
    end
  endtask

  // Lets one record out every 3,000 cycles for as long as the sequencer stays in a
  // phase. A search that is not held takes far less, so it leaves the phase with its
  // last record still waiting for room.
  task automatic trickle_phase(input int phase);
    logic [31:0] value;
    longint next_release;
    wait_phase_entry(phase, 1);
    ready_mode = 4;
    next_release = cycle + 3000;
    forever begin
      apb_read(ADDR_STATUS, value);
      if (status_phase(value) != phase) begin
        break;
      end
      if (cycle >= next_release) begin
        release_budget = 1;
        next_release = cycle + 3000;
      end
    end
    release_budget = 0;
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    watchdog_cycles = 600000;
    tag_mask = 8'hF0;
    ready_mode = 2;
    tone_gap_percent = 0;

    // four ranging opportunities: set A, set B, and two that wait at the port
    load_case(CASE_ONE_CODE);
    play_case();
    load_case(CASE_TEN);
    play_case();
    load_case(CASE_ONE_CODE);
    configure_case();
    expect_records(1, record_count);
    queue_beats(1, beat_count);
    queue_beats(1, beat_count);

    // The second opportunity's detections fill the held result queue, so its done
    // record waits in the report phase while set A holds the third opportunity and
    // the fourth waits at the port.
    wait_phase_entry(1, 2);
    ready_mode = 3;
    trickle_phase(2);
    ready_mode = 3;
    trickle_phase(5);
    ready_mode = 3;
    wait_clk(2000);
    apb_read(ADDR_STATUS, value);
    if (status_phase(value) != 6) begin
      fail($sformatf("the done record did not wait behind the held queue: STATUS 0x%08h", value));
    end

    // Only ranging records have met the full queue so far. A clear while the done
    // record still waits leaves bit 4 set.
    apb_read(ADDR_FLAGS, value);
    if (value !== {27'd0, 1'b1, expect_limit_flag, 3'd0}) begin
      fail($sformatf("FLAGS 0x%08h while the done record waits on a full queue, expected bit 4 set", value));
    end
    apb_write(ADDR_FLAGS, 32'h10);
    apb_expect(ADDR_FLAGS, {27'd0, 1'b1, expect_limit_flag, 3'd0});
    ready_mode = 2;

    // request opportunities behind a full input
    load_case(CASE_BR_PAIR, 1'b0);
    write_regs_at(ADDR_BR_SCALE);
    write_regs_at(ADDR_BR_FACTOR);
    for (int copy = 0; copy < 3; copy++) begin
      expect_records(1, record_count);
      queue_beats(1, beat_count);
    end
    wait_beats();
    ready_mode = 1;
    wait_records();
    note($sformatf("stalls: tone port %0d cycles, result port %0d cycles", input_stall_cycles, output_stall_cycles));
    if (input_stall_cycles < 20000) begin
      fail("the tone port was never held off while every set was busy");
    end
    if (output_stall_cycles < 5000) begin
      fail("the result port saw too little back-pressure");
    end
    check_flags(1'b0, 1'b1);

    // with the traffic over, a write of 1 clears it
    apb_write(ADDR_FLAGS, 32'h10);
    check_flags(1'b0);
  endtask

  // 9. Malformed opportunities
  task automatic expect_stray_flag(input bit value, input string when);
    logic [31:0] flags;
    wait_clk(10);
    apb_read(ADDR_FLAGS, flags);
    if (flags[1] !== value) begin
      fail($sformatf("FLAGS 0x%01h %s, expected bit 1 (stray) %s", flags[3:0], when, value ? "set" : "clear"));
    end
  endtask

  task automatic run_malformed();
    longint base;
    int next;
    bit reason_seen [3];
    watchdog_cycles = 150000;
    tag_mask = 8'h3C;
    load_case(CASE_FRAMING);
    tone_gap_percent = 10;

    // The beats after a short or long opportunity are stray. The flag is read after each
    // such run and cleared, so that the final FLAGS check covers only later stray beats.
    configure_case();
    find_stray_runs();
    next = 1;
    for (int i = 0; i < stray_ends.size(); i++) begin
      reason_seen[error_reasons[i]] = 1'b1;
      send_beats(next, error_beats[i]);
      expect_stray_flag(mirror_stray != 0, $sformatf("at the reason %0d error of beat %0d", error_reasons[i], error_beats[i]));
      send_beats(error_beats[i] + 1, stray_ends[i]);
      note($sformatf("stray beats %0d to %0d sent after the reason %0d error of beat %0d",
                     error_beats[i] + 1, stray_ends[i], error_reasons[i], error_beats[i]));
      expect_stray_flag(1'b1, $sformatf("after stray beats %0d to %0d that follow the reason %0d error of beat %0d",
                                        error_beats[i] + 1, stray_ends[i], error_reasons[i], error_beats[i]));
      apb_write(ADDR_FLAGS, 32'h2);
      expect_stray_flag(1'b0, "after a write of 1 to bit 1");
      mirror_stray = 0;
      next = stray_ends[i] + 1;
    end
    if (!reason_seen[1] || !reason_seen[2]) begin
      fail($sformatf("case %s has no stray beats after a reason 1 or reason 2 error", case_name));
    end
    send_beats(next, beat_count);
    wait_records();

    // an opportunity open when ENABLE falls stays open
    load_case(CASE_BR_SINGLE);
    base = beats_accepted;
    queue_beats(1, beat_count);
    while (beats_accepted < base + 50) begin
      @(posedge clk);
    end
    set_enable(1'b0);
    wait_clk(4);
    tone_forbidden = 1'b1;
    wait_clk(300);
    tone_forbidden = 1'b0;
    set_enable(1'b1);
    wait_beats();
    wait_records();

    // kind and tag count only on the first beat
    load_case(CASE_BR_SINGLE);
    for (int i = 2; i <= beat_count; i++) begin
      logic [107:0] beat;
      beat = beat_memory[i];
      beat[104] = ~beat[104];
      beat[103:96] = beat[103:96] ^ 8'(i);
      tone_queue.push_back(beat);
    end
    tone_queue.push_front(beat_memory[1]);
    wait_beats();
    wait_records();

    // a beat with both tone_first and tone_last is short
    tone_queue.push_back({1'b0, 1'b1, 1'b1, 1'b1, 8'h77, 96'h0});
    tone_queue.push_back({1'b0, 1'b1, 1'b1, 1'b0, 8'h78, 96'h0});
    expect_record({KIND_ERROR, 8'h77, 4'd1, 48'd0});
    expect_record({KIND_ERROR, 8'h78, 4'd1, 48'd0});
    wait_beats();
    wait_records();
    check_flags(1'b0);
  endtask

  // 10. Memory BIST with one stuck bit in the macro that the plusargs name
  localparam string MACRO_NAMES [10] = '{"u_rng_buf_a01", "u_rng_buf_a23", "u_rng_buf_b01", "u_rng_buf_b23",
                                         "u_br_buf01", "u_br_buf23", "u_profile0", "u_profile1", "u_profile2",
                                         "u_profile3"};

  task automatic run_bist_fault();
    logic [31:0] value;
    string wrapper;
    int address;
    int macro;
    int polls;
    watchdog_cycles = 60000;
    macro = -1;
    if (!$value$plusargs("sram_fault=%s", wrapper) || !$value$plusargs("sram_fault_address=%d", address)) begin
      fail("run bist_fault needs +sram_fault and +sram_fault_address");
      return;
    end
    for (int m = 0; m < 10; m++) begin
      if (MACRO_NAMES[m] == wrapper) begin
        macro = m;
      end
    end
    if (macro < 0) begin
      fail($sformatf("+sram_fault=%s names no macro wrapper", wrapper));
      return;
    end

    apb_write(ADDR_BIST_CTRL, 32'd1);
    polls = 0;
    do begin
      wait_clk(100);
      apb_read(ADDR_BIST_STATUS, value);
      polls++;
    end while (value[16] !== 1'b1 && polls < 200);
    note($sformatf("BIST done: BIST_STATUS 0x%08h", value));

    // only the faulty macro fails, and its first failing address is the stuck one
    if (value[16] !== 1'b1 || value[17] !== 1'b0) begin
      fail($sformatf("BIST did not finish: BIST_STATUS 0x%08h", value));
    end
    if (value[9:0] !== 10'(1 << macro)) begin
      fail($sformatf("BIST fail flags 0x%03h, expected 0x%03h for %s", value[9:0], 10'(1 << macro), wrapper));
    end
    if (int'(value[31:28]) != macro || int'(value[27:20]) != address) begin
      fail($sformatf("BIST first failure at macro %0d address %0d, expected macro %0d address %0d",
                     value[31:28], value[27:20], macro, address));
    end
    check_flags(1'b0);
  endtask

  // 11. BIST starts back to back while an opportunity finishes. The first one taken
  // lands as the search and its profile reads end, and the memory model checks that no
  // functional enable meets the BIST run at any macro.
  task automatic run_bist_late();
    logic [31:0] value;
    int attempts;
    int polls;
    watchdog_cycles = 250000;
    tag_mask = 8'h3C;
    load_case(CASE_ONE_CODE);
    play_case();
    set_enable(1'b0);

    attempts = 0;
    do begin
      apb_write(ADDR_BIST_CTRL, 32'd1);
      apb_read(ADDR_BIST_STATUS, value);
      attempts++;
    end while (value[17] !== 1'b1 && value[16] !== 1'b1 && attempts < 4000);
    note($sformatf("BIST start taken at attempt %0d, %0d ranging records still to come", attempts,
                   expected_ranging.size()));
    if (attempts < 2) begin
      fail("the first BIST start was taken while the opportunity was still in flight");
    end

    polls = 0;
    while (value[16] !== 1'b1 && polls < 100) begin
      wait_clk(100);
      apb_read(ADDR_BIST_STATUS, value);
      polls++;
    end
    if (value[16] !== 1'b1 || value[9:0] !== 10'd0 || value[31:20] !== 12'd0) begin
      fail($sformatf("BIST after the opportunity: BIST_STATUS 0x%08h", value));
    end
    wait_records();
    check_flags(1'b1);
  endtask

  // 12. FLAGS bit 4: short and long stalls of the result port, its clears, and a
  // clear while a producer waits on the full queue

  // Five records stop in the port and queue, then a sixth short opportunity waits on
  // the full queue until one record is let out 'release_delay' cycles after it is
  // offered. Returns bit 4 after the drain, and clears bits 4 and 0.
  task automatic stall_trial(input int release_delay, output bit flag);
    logic [31:0] value;
    ready_mode = 4;
    release_budget = 0;
    send_shorts(QUEUE_ROOM);
    wait_clk(10);
    queue_short();
    wait_clk(release_delay);
    release_budget = 1;
    wait_clk(20);
    ready_mode = 0;
    wait_records();
    apb_read(ADDR_FLAGS, value);
    flag = value[4];
    apb_write(ADDR_FLAGS, 32'h11);
    mirror_errors = 0;
  endtask

  localparam int RELEASE_DELAYS = 8;

  task automatic run_queue_full();
    logic [31:0] value;
    bit flag;
    int one_cycle;
    watchdog_cycles = 120000;
    set_enable(1'b1);

    // a short stall: res_ready low for a few cycles while four records arrive
    ready_mode = 3;
    send_shorts(4);
    wait_clk(3);
    ready_mode = 0;
    wait_records();
    apb_expect(ADDR_FLAGS, 32'h01);

    // five records fill the stopped port and queue with no producer waiting, and a
    // sixth waits on the full queue; bit 4 stays set after the stall ends
    ready_mode = 3;
    send_shorts(QUEUE_ROOM);
    wait_clk(20);
    apb_expect(ADDR_FLAGS, 32'h01);
    send_shorts(1);
    wait_clk(10);
    apb_expect(ADDR_FLAGS, 32'h11);
    ready_mode = 0;
    wait_records();
    apb_expect(ADDR_FLAGS, 32'h11);

    // clears: bits 5 and up are refused with no effect, bits 3:0 leave bit 4, 0x10 clears it
    apb_write(ADDR_FLAGS, 32'h30, 1'b1);
    apb_write(ADDR_FLAGS, 32'h8000_0010, 1'b1);
    apb_expect(ADDR_FLAGS, 32'h11);
    apb_write(ADDR_FLAGS, 32'h0F);
    mirror_errors = 0;
    apb_expect(ADDR_FLAGS, 32'h10);
    apb_write(ADDR_FLAGS, 32'h10);
    apb_expect(ADDR_FLAGS, 32'h00);

    // The sixth record waits on the full queue for as many cycles as its release is
    // late. Bit 4 must follow from some delay on, and a wait of one cycle sets it.
    one_cycle = -1;
    for (int d = 0; d < RELEASE_DELAYS; d++) begin
      stall_trial(d, flag);
      note($sformatf("release %0d cycles after the sixth record: bit 4 %0d", d, flag));
      if (flag && one_cycle < 0) begin
        one_cycle = d;
      end else if (!flag && one_cycle >= 0) begin
        fail($sformatf("a release %0d cycles after the sixth record left bit 4 clear, one at %0d set it", d, one_cycle));
      end
    end
    if (one_cycle <= 0) begin
      fail($sformatf("no release delay in 0 to %0d gave a one-cycle stall", RELEASE_DELAYS - 1));
    end

    // A clear while the sixth record waits: the write of 1 falls in a cycle in which the
    // producer waits, so the event wins and bit 4 reads set afterwards. A port read cannot
    // tell this from a clear that the next cycle's event undoes; the RTL probe bench
    // checks the very cycle.
    ready_mode = 3;
    send_shorts(QUEUE_ROOM + 1, 1'b1);
    wait_clk(10);
    apb_expect(ADDR_FLAGS, 32'h11);
    apb_write(ADDR_FLAGS, 32'h10);
    apb_expect(ADDR_FLAGS, 32'h11);
    apb_write(ADDR_FLAGS, 32'h11);
    mirror_errors = 0;
    apb_expect(ADDR_FLAGS, 32'h10);
    ready_mode = 0;
    wait_records();
    apb_write(ADDR_FLAGS, 32'h11);
    mirror_errors = 0;
    check_flags(1'b0);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    common_start();
    note($sformatf("run %s, clk period %0.3f ns, %0d lanes", test_name, clk_period_ns, lanes));
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "apb": run_apb();
      "br_pair": run_br_pair();
      "limit": run_limit();
      "one_code": run_one_code();
      "bist": run_bist();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "bist_fault": run_bist_fault();
      "bist_late": run_bist_late();
      "queue_full": run_queue_full();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
