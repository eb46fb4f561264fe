`timescale 1ns/1ps

// Unknown values on the control outputs of rbd_top after reset, functional mode
module rbd_xprop_tb;

  localparam real CLK_HALF_NS = 3.571;
  localparam real APB_HALF_NS = 10.0;
  localparam int CONTROL_BITS = 6;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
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
  logic res_ready = 1'b1;
  wire [63:0] res_data;

  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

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

  rbd_netlist_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Control outputs
  wire [CONTROL_BITS-1:0] control = {scan_phase, apb_pslverr, apb_pready, res_valid, tone_ready};
  string control_name [CONTROL_BITS] = '{"tone_ready", "res_valid", "apb_pready", "apb_pslverr",
                                         "scan_phase[0]", "scan_phase[1]"};

  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;
  int unknown_count [CONTROL_BITS];
  realtime first_unknown_ns [CONTROL_BITS];
  bit data_unknown [3];

  initial begin
    for (int i = 0; i < CONTROL_BITS; i++) begin
      unknown_count[i] = 0;
      first_unknown_ns[i] = 0.0;
    end
  end

  // Sampled mid-cycle in both domains
  task automatic sample();
    samples++;
    for (int i = 0; i < CONTROL_BITS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown_count[i] == 0) begin
          first_unknown_ns[i] = $realtime;
        end
        unknown_count[i]++;
      end
    end
    data_unknown[0] |= $isunknown(res_data);
    data_unknown[1] |= $isunknown(apb_prdata);
    data_unknown[2] |= $isunknown(scan_out);
  endtask

  always @(negedge clk) begin
    if (checking) sample();
  end

  always @(negedge apb_clk) begin
    if (checking) sample();
  end

  task automatic fail(input string text);
    failures++;
    $display("XPROP ERROR %0t: %s", $realtime, text);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    logic error;
    bit completed;
    u_apb.transfer(write, address, data, read_data, error, completed);
    if (!completed) begin
      fail($sformatf("APB access to 0x%03h did not complete", address));
    end else if (error !== 1'b0) begin
      fail($sformatf("APB access to 0x%03h ended with PSLVERR %b", address, error));
    end
  endtask

  initial begin
    logic [31:0] value;
    $timeformat(-9, 3, " ns", 0);

    // Both resets are asserted before the first clock edge and checked at once, so that a
    // flop whose reset is lost shows up even when its D input is 0.
    #1ns;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #1ns;
    $display("XPROP resets have acted at %0t", $realtime);
    checking = 1'b1;
    sample();
    repeat (6) @(posedge apb_clk);

    // Core reset released first, APB reset a little later
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (60) @(posedge clk);

    // A write that moves tone_ready and a read that moves the APB outputs
    access(1'b1, ADDR_CTRL, 32'd1, value);
    repeat (10) @(posedge clk);
    if (tone_ready !== 1'b1) begin
      fail($sformatf("tone_ready is %b after CTRL.ENABLE = 1", tone_ready));
    end
    access(1'b0, ADDR_ID, 32'd0, value);
    if (value[31:8] !== 24'h5242_50) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    repeat (40) @(posedge clk);

    // Report
    checking = 1'b0;
    for (int i = 0; i < CONTROL_BITS; i++) begin
      $display("XPROP CHECKED %s unknown in %0d of %0d samples", control_name[i], unknown_count[i], samples);
      if (unknown_count[i] > 0) begin
        fail($sformatf("%s unknown from %0t", control_name[i], first_unknown_ns[i]));
      end
    end
    $display("XPROP NOTE data outputs (not checked): res_data %s, apb_prdata %s, scan_out %s",
             data_unknown[0] ? "had unknown bits" : "known", data_unknown[1] ? "had unknown bits" : "known",
             data_unknown[2] ? "had unknown bits" : "known");
    if (samples < 100) begin
      fail($sformatf("only %0d samples taken", samples));
    end
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
