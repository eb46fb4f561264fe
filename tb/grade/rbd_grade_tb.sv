`timescale 1ns/1ps

// Fault grade harness: BIST, then one case of the test program, compared by transactions.
// It ends at the first record that differs from the case's expected records with both
// values known, and otherwise prints every transaction for the grade to compare.
module rbd_grade_tb;

  localparam real APB_PERIOD_NS = 20.0;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_REGS = 256;
  localparam int MAX_RECORDS = 1024;
  localparam int APB_TIMEOUT = 400;
  localparam int GUARD_CYCLES = 3000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FLAGS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;

  // clocks and resets
  real clk_period_ns = 7.142;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  longint cycle = 0;

  // set while the case runs, after BIST; the hooks sample macro pins only then
  bit functional = 1'b0;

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
  wire [15:0] scan_out;
  wire [1:0] scan_phase;

  rbd_top dut (
    .clk         (clk),
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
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

  // fault forces and pin watchers, written for the RTL or the netlist by the grade
  rbd_grade_hooks u_hooks ();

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

  // Verdict state
  bit possible = 1'b0;
  bit unknown_handshake = 1'b0;
  string possible_reason = "";

  function automatic void detected(string reason);
    $display("GRADE DETECTED %0d %s", cycle, reason);
    $finish;
  endfunction

  function automatic void maybe(string reason);
    if (!possible) begin
      possible_reason = reason;
      $display("GRADE POSSIBLE %0d %s", cycle, reason);
    end
    possible = 1'b1;
  endfunction

  // APB master, changing inputs on the falling edge
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit completed);
    int waited;
    @(negedge apb_clk);
    rdata = '0;
    completed = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        rdata = apb_prdata;
        break;
      end
      if (apb_pready !== 1'b0) begin
        unknown_handshake = 1'b1;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    apb_transfer(1'b1, addr, data, rdata, completed);
    $display("GRADE WRITE %03h %08h %0d", addr, data, completed);
    if (!completed) begin
      if (unknown_handshake) begin
        maybe($sformatf("write 0x%03h never completed, PREADY unknown", addr));
      end else begin
        detected($sformatf("write 0x%03h never completed", addr));
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit completed;
    apb_transfer(1'b0, addr, '0, data, completed);
    if (!completed) begin
      if (unknown_handshake) begin
        maybe($sformatf("read 0x%03h never completed, PREADY unknown", addr));
      end else begin
        detected($sformatf("read 0x%03h never completed", addr));
      end
    end
  endtask

  // Case files
  logic [107:0] beat_memory [0:MAX_BEATS];
  logic [47:0] reg_memory [0:MAX_REGS];
  logic [47:0] second_reg_memory [0:MAX_REGS];
  logic [63:0] record_memory [0:MAX_RECORDS];
  int beat_count = 0;
  int reg_count = 0;
  int second_reg_count = 0;
  int record_count = 0;
  logic [63:0] expected [4][$];
  int expected_total = 0;
  int seen_total = 0;

  function automatic int file_count(logic [107:0] first_word, int limit, string path);
    if ($isunknown(first_word) || first_word == '1 || first_word > 108'(limit)) begin
      $display("GRADE ERROR %s is missing or too long", path);
      $fatal(1, "case files");
    end
    return int'(first_word);
  endfunction

  function automatic int stream(logic [3:0] kind);
    case (kind)
      4'h1, 4'h2: return 0;
      4'h3: return 1;
      4'hE: return 2;
      default: return 3;
    endcase
  endfunction

  task automatic load_case(input string name, input string records);
    string path;
    int handle;
    beat_memory[0] = '1;
    reg_memory[0] = '1;
    record_memory[0] = '1;
    path = {"tests/cases/", name, ".beats.hex"};
    $readmemh(path, beat_memory);
    beat_count = file_count(beat_memory[0], MAX_BEATS, path);
    path = {"tests/cases/", name, ".regs.hex"};
    $readmemh(path, reg_memory);
    reg_count = file_count(108'(reg_memory[0]), MAX_REGS, path);
    $readmemh(records, record_memory);
    record_count = file_count(108'(record_memory[0]), MAX_RECORDS, records);
    second_reg_count = 0;
    path = {"tests/cases/", name, "_2.regs.hex"};
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      second_reg_memory[0] = '1;
      $readmemh(path, second_reg_memory);
      second_reg_count = file_count(108'(second_reg_memory[0]), MAX_REGS, path);
    end
    for (int i = 1; i <= record_count; i++) begin
      expected[stream(record_memory[i][63:60])].push_back(record_memory[i]);
    end
    expected_total = record_count;
    $display("GRADE CASE %s beats %0d writes %0d+%0d records %0d", name, beat_count, reg_count, second_reg_count,
             record_count);
  endtask

  // Result port: always ready once the case runs; records compared kind by kind in order
  always @(negedge clk) begin
    res_ready = functional;
  end

  always @(posedge clk) begin
    if (functional && res_valid !== 1'b0 && res_valid !== 1'b1) begin
      unknown_handshake = 1'b1;
    end
    if (functional && res_valid === 1'b1 && res_ready === 1'b1) begin
      take_record(res_data);
    end
  end

  function automatic void take_record(logic [63:0] record);
    int kind;
    logic [63:0] wanted;
    seen_total++;
    $display("GRADE RECORD %0d %h", cycle, record);
    if ($isunknown(record[63:60])) begin
      maybe($sformatf("record %0d of unknown kind %h", seen_total, record));
      return;
    end
    kind = stream(record[63:60]);
    if (expected[kind].size() == 0) begin
      if ($isunknown(record)) begin
        maybe($sformatf("added record %h", record));
      end else begin
        detected($sformatf("added record %h", record));
      end
      return;
    end
    wanted = expected[kind].pop_front();
    if (record !== wanted) begin
      if ($isunknown(record)) begin
        maybe($sformatf("record %h against %h", record, wanted));
      end else begin
        detected($sformatf("record %h against %h", record, wanted));
      end
    end
  endfunction

  function automatic int pending();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  // Tone port: the next beat goes out on the falling edge after the last one was taken
  logic [107:0] tone_queue [$];
  bit tone_pending = 1'b0;
  bit tone_taken = 1'b0;

  always @(posedge clk) begin
    if (tone_valid === 1'b1 && tone_ready === 1'b1) begin
      tone_taken = 1'b1;
    end
    if (tone_valid === 1'b1 && tone_ready !== 1'b0 && tone_ready !== 1'b1) begin
      unknown_handshake = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (tone_taken) begin
      tone_pending = 1'b0;
      tone_taken = 1'b0;
    end
    if (!tone_pending) begin
      if (tone_queue.size() > 0) begin
        {tone_first, tone_last, tone_kind, tone_tag, tone_data} = tone_queue.pop_front();
        tone_valid = 1'b1;
        tone_pending = 1'b1;
      end else begin
        tone_valid = 1'b0;
      end
    end
  end

  task automatic send_beats(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      tone_queue.push_back(beat_memory[i]);
    end
    while (tone_queue.size() != 0 || tone_pending) begin
      @(posedge clk);
    end
  endtask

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

  // The case's end: missing records, the guard time for added ones and the closing reads
  task automatic finish_case(input bit timed_out);
    logic [31:0] value;
    if (!timed_out) begin
      repeat (GUARD_CYCLES) @(posedge clk);
    end
    if (pending() != 0) begin
      if (unknown_handshake || possible) begin
        maybe($sformatf("%0d records missing with an unknown handshake or record", pending()));
      end else begin
        detected($sformatf("%0d records missing", pending()));
      end
    end
    if (!timed_out) begin
      apb_read(ADDR_FLAGS, value);
      $display("GRADE READ FLAGS %h", value);
      apb_read(ADDR_STATUS, value);
      $display("GRADE READ STATUS %h", value);
    end
    $display("GRADE END %0d records %0d possible %0d timeout %0d", cycle, seen_total, possible, timed_out);
    $finish;
  endtask

  // Run limit in clk cycles, from the fault-free run
  longint limit_cycles = 400000;

  initial begin
    string name;
    string records;
    logic [31:0] value;
    int polls;
    int split;
    if (!$value$plusargs("case=%s", name) || !$value$plusargs("records=%s", records)) begin
      $display("GRADE ERROR +case and +records are needed");
      $fatal(1, "plusargs");
    end
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    load_case(name, records);
    fork
      begin
        while (cycle < limit_cycles) begin
          @(posedge clk);
        end
        $display("GRADE LIMIT %0d", cycle);
        finish_case(1'b1);
      end
    join_none

    // reset as the bench applies it
    #0.5;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    apb_read(ADDR_ID, value);
    $display("GRADE READ ID %h", value);

    // BIST leaves every word and data-out register at zero
    apb_write(ADDR_BIST_CTRL, 32'd1);
    polls = 0;
    do begin
      repeat (100) @(posedge clk);
      apb_read(ADDR_BIST_STATUS, value);
      polls++;
    end while (value[16] !== 1'b1 && polls < 200);
    $display("GRADE READ BIST_STATUS %h", value);
    $display("GRADE BIST %0d", cycle);
    repeat (10) @(posedge clk);

    // the case, as the bench plays it
    functional = 1'b1;
    for (int i = 1; i <= reg_count; i++) begin
      apb_write(reg_memory[i][43:32], reg_memory[i][31:0]);
    end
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
    $display("GRADE BEATS %0d", cycle);
    while (pending() != 0) begin
      @(posedge clk);
    end
    finish_case(1'b0);
  end

endmodule
