diff -ru a/rtl/rbd_apb_regs.sv b/rtl/rbd_apb_regs.sv
--- a/rtl/rbd_apb_regs.sv
+++ b/rtl/rbd_apb_regs.sv
@@ -30,7 +30,7 @@
   output logic [7:0]  cfg_br_factor,
 
   input  logic [31:0] status,
-  input  logic [3:0]  flag_set,
+  input  logic [4:0]  flag_set,
   input  logic [15:0] pass_cycles,
   output logic        bist_start,
   input  logic [31:0] bist_status,
@@ -58,6 +58,9 @@
   localparam logic [15:0] ID_CODE       = 16'h5242;
   localparam logic [3:0]  BASE_REVISION = 4'h3;
 
+  // Metal revision 1 ties bit 0 high in metal, in place of its tie-low cell.
+  localparam logic [3:0]  METAL_FIX = 4'h1;
+
   // APB half
 
   logic        core_released;
@@ -173,7 +176,7 @@
   logic [7:0]  factor_q;
   logic [4:0]  br_scale_q;
   logic [7:0]  br_factor_q;
-  logic [3:0]  flags_q;
+  logic [4:0]  flags_q;
 
   // Request into the core domain
   rbd_sync #(
@@ -234,10 +237,10 @@
     mapped = aligned;
     read_value = 32'd0;
     case (index)
-      INDEX_ID:          read_value = {ID_CODE, BASE_REVISION, metal_revision, lanes};
+      INDEX_ID:          read_value = {ID_CODE, BASE_REVISION, metal_revision | METAL_FIX, lanes};
       INDEX_CTRL:        read_value = {31'd0, enable_q};
       INDEX_STATUS:      read_value = status;
-      INDEX_FLAGS:       read_value = {28'd0, flags_q};
+      INDEX_FLAGS:       read_value = {27'd0, flags_q};
       INDEX_NCS:         read_value = {24'd0, ncs_q};
       INDEX_ROOT0:       read_value = {24'd0, root_q[0]};
       INDEX_ROOT1:       read_value = {24'd0, root_q[1]};
@@ -263,7 +266,7 @@
     if (held_write) begin
       case (index)
         INDEX_CTRL:       value_error = held_high || (held_data[7:1] != 7'd0);
-        INDEX_FLAGS:      value_error = held_high || (held_data[7:4] != 4'd0);
+        INDEX_FLAGS:      value_error = held_high || (held_data[7:5] != 3'd0);
         INDEX_NCS:        value_error = held_high || (held_data < 8'd7) || (held_data > 8'd139);
         INDEX_ROOT0:      value_error = held_high || (held_data < 8'd1) || (held_data > 8'd138);
         INDEX_ROOT1:      value_error = held_high || (held_data < 8'd1) || (held_data > 8'd138);
@@ -330,9 +333,9 @@
   // Flags, where a new event wins over a clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      flags_q <= 4'd0;
+      flags_q <= 5'd0;
     end else if (write_strobe && (index == INDEX_FLAGS)) begin
-      flags_q <= (flags_q & ~held_data[3:0]) | flag_set;
+      flags_q <= (flags_q & ~held_data[4:0]) | flag_set;
     end else begin
       flags_q <= flags_q | flag_set;
     end
diff -ru a/rtl/rbd_result.sv b/rtl/rbd_result.sv
--- a/rtl/rbd_result.sv
+++ b/rtl/rbd_result.sv
@@ -23,7 +23,9 @@
 
   output logic        res_valid,
   input  logic        res_ready,
-  output logic [63:0] res_data
+  output logic [63:0] res_data,
+
+  output logic        stalled
 );
 
   logic        full;
@@ -44,6 +46,9 @@
   assign erec_ready = ~full & ~rrec_valid & ~brec_valid;
   assign push = ~full & (rrec_valid | brec_valid | erec_valid);
 
+  // A producer waits on a full queue
+  assign stalled = full & (rrec_valid | brec_valid | erec_valid);
+
   always_comb begin
     if (rrec_valid) begin
       push_data = rrec_data;
diff -ru a/rtl/rbd_top.sv b/rtl/rbd_top.sv
--- a/rtl/rbd_top.sv
+++ b/rtl/rbd_top.sv
@@ -59,7 +59,8 @@
   logic [4:0]   cfg_br_scale;
   logic [7:0]   cfg_br_factor;
   logic [31:0]  status;
-  logic [3:0]   flag_set;
+  logic [4:0]   flag_set;
+  logic         queue_stalled;
   logic [15:0]  pass_cycles;
   logic         bist_start;
   logic [31:0]  bist_status;
@@ -289,7 +290,7 @@
   assign status[23:20] = status_entries;
   assign status[31:24] = 8'd0;
 
-  assign flag_set = {limit_found, bist_refused, stray_flag, framing_flag};
+  assign flag_set = {queue_stalled, limit_found, bist_refused, stray_flag, framing_flag};
 
   // Tone input
   rbd_tone_input u_tone_input (
@@ -595,7 +596,8 @@
     .erec_data  (erec_data),
     .res_valid  (res_valid),
     .res_ready  (res_ready),
-    .res_data   (res_data)
+    .res_data   (res_data),
+    .stalled    (queue_stalled)
   );
 
   // Memory BIST
