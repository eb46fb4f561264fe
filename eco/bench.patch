diff -ru a/tb/netlist/rbd_xprop_tb.sv b/tb/netlist/rbd_xprop_tb.sv
--- a/tb/netlist/rbd_xprop_tb.sv
+++ b/tb/netlist/rbd_xprop_tb.sv
@@ -173,7 +173,7 @@
       fail($sformatf("tone_ready is %b after CTRL.ENABLE = 1", tone_ready));
     end
     access(1'b0, ADDR_ID, 32'd0, value);
-    if (value[31:8] !== 24'h5242_30) begin
+    if (value[31:8] !== 24'h5242_31) begin
       fail($sformatf("ID reads 0x%08h", value));
     end
     repeat (40) @(posedge clk);
diff -ru a/tb/rbd_tb.sv b/tb/rbd_tb.sv
--- a/tb/rbd_tb.sv
+++ b/tb/rbd_tb.sv
@@ -29,6 +29,9 @@
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
 
+  // ID above the lane count: code, base revision 3, metal revision 1
+  localparam logic [23:0] ID_UPPER = 24'h5242_31;
+
   // sequencer phases in STATUS
   localparam int PHASE_IDLE = 0;
   localparam int PHASE_PASS_1 = 1;
@@ -574,9 +577,11 @@
     end
   endfunction
 
-  // a core reset loses the open opportunity
+  // a core reset loses the open opportunity and clears the flags
   always @(negedge rst_n) begin
     mirror_open = 1'b0;
+    mirror_stray = 0;
+    mirror_errors = 0;
   end
 
   // transfers on the rising edge
@@ -659,6 +664,27 @@
     send_beats(1, beat_count);
   endtask
 
+  // A beat with both tone_first and tone_last is a short opportunity, which makes one
+  // error record right away. The result port register and the four-deep queue hold
+  // five records while res_ready is low.
+  localparam int QUEUE_ROOM = 5;
+  int short_tag = 8'hB0;
+
+  task automatic queue_short(input bit expected = 1'b1);
+    tone_queue.push_back({1'b0, 1'b1, 1'b1, 1'b1, 8'(short_tag), 96'h0});
+    if (expected) begin
+      expect_record({KIND_ERROR, 8'(short_tag), 4'd1, 48'd0});
+    end
+    short_tag = (short_tag + 1) % 256;
+  endtask
+
+  task automatic send_shorts(input int count, input bit expected = 1'b1);
+    for (int i = 0; i < count; i++) begin
+      queue_short(expected);
+    end
+    wait_beats();
+  endtask
+
   // Index of the last beat of the n-th complete opportunity (1-based), or 0.
   function automatic int opportunity_end(int n);
     int found = 0;
@@ -855,13 +881,13 @@
     end
   endtask
 
-  task automatic check_flags(input bit bist_refused);
+  task automatic check_flags(input bit bist_refused, input bit queue_full = 1'b0);
     logic [31:0] flags;
-    logic [3:0] expected;
-    expected = {expect_limit_flag, bist_refused, mirror_stray != 0, mirror_errors != 0};
+    logic [4:0] expected;
+    expected = {queue_full, expect_limit_flag, bist_refused, mirror_stray != 0, mirror_errors != 0};
     apb_read(ADDR_FLAGS, flags);
-    if (flags[3:0] !== expected) begin
-      fail($sformatf("FLAGS 0x%01h, expected 0x%01h (limit, BIST refused, stray, framing)", flags[3:0], expected));
+    if (flags !== {27'd0, expected}) begin
+      fail($sformatf("FLAGS 0x%08h, expected 0x%02h (queue full, limit, BIST refused, stray, framing)", flags, expected));
     end
   endtask
 
@@ -908,7 +934,7 @@
     wait_clk(4);
     apb_read(ADDR_ID, id);
     lanes = int'(id[7:0]);
-    if (id[31:16] !== 16'h5242 || id[15:12] !== 4'h3 || id[11:8] !== 4'h0 || lanes < 6 || lanes > 10) begin
+    if (id[31:8] !== ID_UPPER || lanes < 6 || lanes > 10) begin
       fail($sformatf("ID reads 0x%08h", id));
     end
   endtask
@@ -1177,6 +1203,12 @@
     end
     wait_clk(100);
 
+    // short opportunities fill the queue behind it, and the last error record waits,
+    // so the core reset meets FLAGS bit 4 set; these records are lost in the reset
+    send_shorts(QUEUE_ROOM, 1'b0);
+    wait_clk(10);
+    apb_expect(ADDR_FLAGS, 32'h11);
+
     load_case(CASE_BR_SINGLE);
     base = beats_accepted;
     queue_beats(1, beat_count);
@@ -1212,7 +1244,7 @@
         note($sformatf("APB write in the first cycle after the core reset: PSLVERR %0d", slverr));
         apb_expect(ADDR_CTRL, 32'd0);
         apb_expect(ADDR_STATUS, 32'd0);
-        apb_expect(ADDR_FLAGS, 32'd0, 32'h0000_000F);
+        apb_expect(ADDR_FLAGS, 32'd0);
         for (int s = 0; s < 4; s++) begin
           apb_expect(ADDR_ROOT0 + 12'(4 * s), 32'(s + 1));
         end
@@ -1228,6 +1260,13 @@
     join
     wait_records();
 
+    // a stall that sets FLAGS bit 4 and ends before the APB resets
+    ready_mode = 3;
+    send_shorts(QUEUE_ROOM + 1);
+    wait_clk(10);
+    ready_mode = 0;
+    wait_records();
+
     // APB reset during request traffic and APB accesses; the core keeps running
     load_case(CASE_BR_SINGLE);
     base = beats_accepted;
@@ -1235,6 +1274,20 @@
     while (beats_accepted < base + 30) begin
       @(posedge clk);
     end
+
+    // the flag outlives an APB reset, read in the first cycle after it
+    @(posedge apb_clk);
+    #(APB_PERIOD_NS * 0.37);
+    apb_rst_n = 1'b0;
+    wait_apb(3);
+    @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    apb_transfer(1'b0, ADDR_FLAGS, '0, value, slverr, completed, 1'b1);
+    if (!completed || slverr || value !== 32'h11) begin
+      fail($sformatf("FLAGS read in the first cycle after an APB reset: completed %0d, PSLVERR %0d, 0x%08h, expected 0x11",
+                     completed, slverr, value));
+    end
+
     apb_write(ADDR_SCALE, 32'd21);
     apb_write(ADDR_ROOT0, 32'd66);
     fork
@@ -1301,6 +1354,7 @@
     // the register file kept its values
     apb_expect(ADDR_CTRL, 32'd1);
     apb_expect(ADDR_SCALE, 32'd21);
+    apb_expect(ADDR_FLAGS, 32'h11);
     wait_beats();
     wait_records();
 
@@ -1432,7 +1486,11 @@
     apb_write(ADDR_SCALE, 32'h20, 1'b1);
     apb_write(ADDR_FACTOR, 32'h100, 1'b1);
     apb_write(ADDR_NCS, 32'h10D, 1'b1);
-    apb_write(ADDR_FLAGS, 32'h10, 1'b1);
+    apb_write(ADDR_FLAGS, 32'h10);
+    apb_write(ADDR_FLAGS, 32'h20, 1'b1);
+    apb_write(ADDR_FLAGS, 32'h40, 1'b1);
+    apb_write(ADDR_FLAGS, 32'h80, 1'b1);
+    apb_write(ADDR_FLAGS, 32'h110, 1'b1);
     apb_write(ADDR_BIST_CTRL, 32'd2, 1'b1);
     apb_write(ADDR_NCS + 12'd1, 32'd20, 1'b1);
     apb_read(ADDR_ROOT0 + 12'd2, value, 1'b1);
@@ -1442,13 +1500,14 @@
     apb_expect(ADDR_NCS, 32'd139);
     apb_expect(ADDR_BIST_CTRL, 32'd0);
     apb_expect(ADDR_BIST_STATUS, 32'd0);
+    apb_expect(ADDR_FLAGS, 32'd0);
 
     // read-only registers ignore writes
     apb_write(ADDR_ID, 32'h0);
     apb_write(ADDR_PASS_CYCLES, 32'hFFFF);
     apb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
     apb_read(ADDR_ID, value);
-    if (value[31:8] !== 24'h5242_30) begin
+    if (value[31:8] !== ID_UPPER) begin
       fail($sformatf("ID reads 0x%08h after a write", value));
     end
     apb_expect(ADDR_PASS_CYCLES, 32'd0);
@@ -1470,11 +1529,13 @@
     tone_queue.push_back({1'b0, 1'b0, 1'b0, 1'b0, 8'h3C, 96'h0});
     wait_beats();
     wait_clk(10);
-    apb_expect(ADDR_FLAGS, 32'h2, 32'hF);
+    apb_expect(ADDR_FLAGS, 32'h2);
     apb_write(ADDR_FLAGS, 32'h1);
-    apb_expect(ADDR_FLAGS, 32'h2, 32'hF);
-    apb_write(ADDR_FLAGS, 32'h2);
-    apb_expect(ADDR_FLAGS, 32'h0, 32'hF);
+    apb_expect(ADDR_FLAGS, 32'h2);
+    apb_write(ADDR_FLAGS, 32'h22, 1'b1);
+    apb_expect(ADDR_FLAGS, 32'h2);
+    apb_write(ADDR_FLAGS, 32'h12);
+    apb_expect(ADDR_FLAGS, 32'h0);
     set_enable(1'b0);
 
     // length of one write handshake
@@ -1559,6 +1620,27 @@
     apb_expect(ADDR_ROOT0, slverr ? 32'd1 : 32'd9);
     apb_write(ADDR_ROOT0, 32'd10);
     apb_expect(ADDR_ROOT0, 32'd10);
+
+    // Disabled and idle, a start would be taken, so BIST_CTRL = 0x11 must be refused
+    // as a whole and start nothing; 0x01 then starts a run.
+    wait_clk(10);
+    apb_write(ADDR_BIST_CTRL, 32'h11, 1'b1);
+    wait_clk(20);
+    apb_expect(ADDR_BIST_STATUS, 32'd0);
+    apb_expect(ADDR_STATUS, 32'd0, 32'h0000_0080);
+    apb_expect(ADDR_FLAGS, 32'd0);
+    apb_write(ADDR_BIST_CTRL, 32'h1);
+    apb_read(ADDR_BIST_STATUS, value);
+    if (value[17] !== 1'b1 && value[16] !== 1'b1) begin
+      fail($sformatf("BIST_CTRL = 1 after the refused 0x11 started no run: BIST_STATUS 0x%08h", value));
+    end
+    for (int polls = 0; polls < 100 && value[16] !== 1'b1; polls++) begin
+      wait_clk(100);
+      apb_read(ADDR_BIST_STATUS, value);
+    end
+    if (value[16] !== 1'b1 || value[9:0] !== 10'd0) begin
+      fail($sformatf("BIST after the refused 0x11: BIST_STATUS 0x%08h", value));
+    end
   endtask
 
   // 4. Two request opportunities back to back, one with a collision, then preambles
@@ -1594,11 +1676,15 @@
       fail($sformatf("both BR halves were not full behind the held record: STATUS 0x%08h", value));
     end
     note($sformatf("both BR halves full behind a held record: STATUS 0x%08h", value));
+    apb_read(ADDR_FLAGS, value);
+    if (value[4] !== 1'b1) begin
+      fail($sformatf("FLAGS 0x%08h while a request record waits on a full queue, expected bit 4 set", value));
+    end
     ready_mode = 0;
     wait_records();
     note($sformatf("last three request records by tag: 0x%02h 0x%02h 0x%02h", request_tags[request_tags.size() - 3],
                    request_tags[request_tags.size() - 2], request_tags[request_tags.size() - 1]));
-    check_flags(1'b0);
+    check_flags(1'b0, 1'b1);
   endtask
 
   // 5. A slot with ten detections and the limit flag
@@ -1857,6 +1943,15 @@
     if (status_phase(value) != 6) begin
       fail($sformatf("the done record did not wait behind the held queue: STATUS 0x%08h", value));
     end
+
+    // Only ranging records have met the full queue so far. A clear while the done
+    // record still waits leaves bit 4 set.
+    apb_read(ADDR_FLAGS, value);
+    if (value !== {27'd0, 1'b1, expect_limit_flag, 3'd0}) begin
+      fail($sformatf("FLAGS 0x%08h while the done record waits on a full queue, expected bit 4 set", value));
+    end
+    apb_write(ADDR_FLAGS, 32'h10);
+    apb_expect(ADDR_FLAGS, {27'd0, 1'b1, expect_limit_flag, 3'd0});
     ready_mode = 2;
 
     // request opportunities behind a full input
@@ -1877,6 +1972,10 @@
     if (output_stall_cycles < 5000) begin
       fail("the result port saw too little back-pressure");
     end
+    check_flags(1'b0, 1'b1);
+
+    // with the traffic over, a write of 1 clears it
+    apb_write(ADDR_FLAGS, 32'h10);
     check_flags(1'b0);
   endtask
 
@@ -2051,6 +2150,194 @@
     check_flags(1'b1);
   endtask
 
+  // 12. FLAGS bit 4: short and long stalls of the result port, its clears, and a
+  // clear in the cycle of an event
+  real clk_rise_ns = 0.0;
+
+  always @(posedge clk) begin
+    clk_rise_ns = $realtime;
+  end
+
+  // Time from an apb_clk falling edge to the next clk rising edge for which the next
+  // six apb_clk rising edges lie farthest from any clk rising edge
+  function automatic real quiet_phase();
+    real best_phase;
+    real best_margin;
+    best_phase = 0.0;
+    best_margin = -1.0;
+    for (int step = 1; step < 1000; step++) begin
+      real phase;
+      real margin;
+      phase = clk_period_ns * step / 1000.0;
+      margin = clk_period_ns;
+      for (int n = 1; n <= 6; n++) begin
+        real offset;
+        offset = APB_PERIOD_NS * (n - 0.5) - phase;
+        offset = offset - clk_period_ns * $floor(offset / clk_period_ns);
+        if (offset < margin) begin
+          margin = offset;
+        end
+        if (clk_period_ns - offset < margin) begin
+          margin = clk_period_ns - offset;
+        end
+      end
+      if (margin > best_margin) begin
+        best_margin = margin;
+        best_phase = phase;
+      end
+    end
+    return best_phase;
+  endfunction
+
+  // Waits for an apb_clk falling edge at the given phase to clk, within 0.4 ns, so
+  // that an access started there crosses in the same clk cycle every time.
+  task automatic wait_phase_to_clk(input real phase);
+    real now;
+    real distance;
+    wait_apb(8);
+    forever begin
+      @(negedge apb_clk);
+      now = clk_rise_ns + clk_period_ns - $realtime;
+      distance = now > phase ? now - phase : phase - now;
+      if (distance < 0.4) begin
+        break;
+      end
+    end
+  endtask
+
+  // Five records stop in the port and queue, then a sixth short opportunity is
+  // offered 'delay' clk cycles after an apb_clk edge at the quiet phase, and one
+  // record is let out 'release_delay' cycles after it. With 'access' set, a FLAGS
+  // access starts on that edge: a write of 0x10, or a read. Returns bit 4 as read by
+  // the access, or after the write and the drain, and clears bits 4 and 0.
+  task automatic stall_trial(input int delay, input int release_delay, input bit access, input bit write,
+                             output bit flag);
+    logic [31:0] value;
+    logic [31:0] data;
+    bit slverr;
+    bit completed;
+    real phase;
+    phase = quiet_phase();
+    ready_mode = 4;
+    release_budget = 0;
+    send_shorts(QUEUE_ROOM);
+    wait_clk(10);
+    wait_phase_to_clk(phase);
+    fork
+      if (access) begin
+        apb_transfer(write, ADDR_FLAGS, write ? 32'h10 : 32'h0, data, slverr, completed, 1'b1);
+        if (!completed || slverr) begin
+          fail($sformatf("FLAGS %s in a stall trial: completed %0d, PSLVERR %0d", write ? "write" : "read", completed, slverr));
+        end
+      end
+      begin
+        wait_clk(delay);
+        queue_short();
+        wait_clk(release_delay);
+        release_budget = 1;
+        wait_clk(20);
+      end
+    join
+    ready_mode = 0;
+    wait_records();
+    apb_read(ADDR_FLAGS, value);
+    flag = access && !write ? data[4] : value[4];
+    if (access && !write && value[4] !== 1'b1) begin
+      fail($sformatf("FLAGS 0x%08h after the stall of a read trial, expected bit 4 set", value));
+    end
+    apb_write(ADDR_FLAGS, 32'h11);
+    mirror_errors = 0;
+  endtask
+
+  localparam int RELEASE_DELAYS = 8;
+  localparam int CLEAR_OFFSETS = 12;
+
+  task automatic run_queue_full();
+    logic [31:0] value;
+    bit flag;
+    int one_cycle;
+    bit read_saw [CLEAR_OFFSETS];
+    bit write_left [CLEAR_OFFSETS];
+    int meeting;
+    watchdog_cycles = 120000;
+    set_enable(1'b1);
+
+    // a short stall: res_ready low for a few cycles while four records arrive
+    ready_mode = 3;
+    send_shorts(4);
+    wait_clk(3);
+    ready_mode = 0;
+    wait_records();
+    apb_expect(ADDR_FLAGS, 32'h01);
+
+    // five records fill the stopped port and queue with no producer waiting, and a
+    // sixth waits on the full queue; bit 4 stays set after the stall ends
+    ready_mode = 3;
+    send_shorts(QUEUE_ROOM);
+    wait_clk(20);
+    apb_expect(ADDR_FLAGS, 32'h01);
+    send_shorts(1);
+    wait_clk(10);
+    apb_expect(ADDR_FLAGS, 32'h11);
+    ready_mode = 0;
+    wait_records();
+    apb_expect(ADDR_FLAGS, 32'h11);
+
+    // clears: bits 5 and up are refused with no effect, bits 3:0 leave bit 4, 0x10 clears it
+    apb_write(ADDR_FLAGS, 32'h30, 1'b1);
+    apb_write(ADDR_FLAGS, 32'h8000_0010, 1'b1);
+    apb_expect(ADDR_FLAGS, 32'h11);
+    apb_write(ADDR_FLAGS, 32'h0F);
+    mirror_errors = 0;
+    apb_expect(ADDR_FLAGS, 32'h10);
+    apb_write(ADDR_FLAGS, 32'h10);
+    apb_expect(ADDR_FLAGS, 32'h00);
+
+    // The sixth record waits on the full queue for as many cycles as its release is
+    // late; the first delay that sets bit 4 gives a stall of exactly one cycle.
+    one_cycle = -1;
+    for (int d = 0; d < RELEASE_DELAYS; d++) begin
+      stall_trial(0, d, 1'b0, 1'b0, flag);
+      note($sformatf("release %0d cycles after the sixth record: bit 4 %0d", d, flag));
+      if (flag && one_cycle < 0) begin
+        one_cycle = d;
+      end else if (!flag && one_cycle >= 0) begin
+        fail($sformatf("a release %0d cycles after the sixth record left bit 4 clear, one at %0d set it", d, one_cycle));
+      end
+    end
+    if (one_cycle <= 0) begin
+      fail($sformatf("no release delay in 0 to %0d gave a one-cycle stall", RELEASE_DELAYS - 1));
+      return;
+    end
+
+    // A one-cycle event is moved across the cycle in which a FLAGS access is taken. A
+    // read and a write started on the same edge are taken in the same clk cycle, as
+    // both cross on one handshake, and a read returns the value before that cycle's
+    // update. So wherever the event falls, exactly one of them must see bit 4: the read
+    // when the event came before that cycle, the write when it came in or after it.
+    meeting = -1;
+    for (int k = 0; k < CLEAR_OFFSETS; k++) begin
+      stall_trial(k, one_cycle, 1'b1, 1'b0, read_saw[k]);
+      stall_trial(k, one_cycle, 1'b1, 1'b1, write_left[k]);
+      if (read_saw[k] == write_left[k]) begin
+        fail($sformatf("event %0d cycles after the access edge: the read saw bit 4 %0d and the clear left it %0d",
+                       k, read_saw[k], write_left[k]));
+      end
+      if (k > 0 && read_saw[k] && !read_saw[k - 1]) begin
+        fail($sformatf("the read saw the event at offset %0d but not at %0d", k, k - 1));
+      end
+      if (k > 0 && !read_saw[k] && read_saw[k - 1]) begin
+        meeting = k;
+      end
+    end
+    if (meeting < 0) begin
+      fail($sformatf("offsets 0 to %0d did not span the cycle in which the access is taken", CLEAR_OFFSETS - 1));
+    end else begin
+      note($sformatf("the event meets the clearing write at offset %0d, and bit 4 stays set", meeting));
+    end
+    check_flags(1'b0);
+  endtask
+
   initial begin
     int seed;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2073,6 +2360,7 @@
       "malformed": run_malformed();
       "bist_fault": run_bist_fault();
       "bist_late": run_bist_late();
+      "queue_full": run_queue_full();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
