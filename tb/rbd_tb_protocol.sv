`timescale 1ns/1ps

// Port protocol assertions of the detector, bound to the top-level pins only
module rbd_tb_protocol (
  input logic        clk,
  input logic        apb_clk,
  input logic        rst_n,
  input logic        apb_rst_n,
  input logic        tone_valid,
  input logic        tone_ready,
  input logic        tone_first,
  input logic        tone_last,
  input logic        tone_kind,
  input logic [7:0]  tone_tag,
  input logic [95:0] tone_data,
  input logic        res_valid,
  input logic        res_ready,
  input logic [63:0] res_data,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic [1:0]  scan_phase,
  input logic        test_mode,
  input logic        started
);

  int failures = 0;

  function void complain(string text);
    failures++;
    $display("ERROR %0.3f ns protocol: %s", $realtime, text);
  endfunction

  // result stream
  property result_held;
    @(posedge clk) disable iff (!rst_n || !started)
      res_valid && !res_ready |=> res_valid;
  endproperty

  property result_stable;
    @(posedge clk) disable iff (!rst_n || !started)
      res_valid && !res_ready |=> $stable(res_data);
  endproperty

  assert property (result_held) else complain("res_valid fell before res_ready");
  assert property (result_stable) else complain("res_data changed while res_valid waited for res_ready");

  // tone stream, as the bench drives it
  property tone_held;
    @(posedge clk) disable iff (!rst_n || !started)
      tone_valid && !tone_ready |=> tone_valid && $stable({tone_first, tone_last, tone_kind, tone_tag, tone_data});
  endproperty

  assert property (tone_held) else complain("bench dropped or changed a tone beat before tone_ready");

  // APB access phase, as the bench drives it; in test mode the slave runs on group 3's
  // clock and the bench times its accesses by that clock instead
  property apb_held;
    @(posedge apb_clk) disable iff (!apb_rst_n || !started || test_mode)
      apb_psel && apb_penable && !apb_pready |=> apb_psel && apb_penable && $stable({apb_pwrite, apb_paddr, apb_pwdata});
  endproperty

  assert property (apb_held) else complain("bench left an APB access before apb_pready");

  // ports of a domain in reset accept nothing
  always @(posedge clk) begin
    if (started && !rst_n) begin
      assert (tone_ready !== 1'b1) else complain("tone_ready high during the core reset");
      assert (res_valid !== 1'b1) else complain("res_valid high during the core reset");
    end
  end

  always @(posedge apb_clk) begin
    if (started && !apb_rst_n) begin
      assert (apb_pready !== 1'b1 && apb_pslverr !== 1'b1) else complain("apb_pready or apb_pslverr high during the APB reset");
    end
  end

  // both resets act asynchronously, well before the next clock edge
  always @(negedge rst_n) begin
    if (started) begin
      #0.5;
      assert (tone_ready !== 1'b1 && res_valid !== 1'b1) else complain("tone_ready or res_valid still high 0.5 ns into the core reset");
    end
  end

  always @(negedge apb_rst_n) begin
    if (started) begin
      #0.5;
      assert (apb_pready !== 1'b1 && apb_pslverr !== 1'b1) else complain("apb_pready or apb_pslverr still high 0.5 ns into the APB reset");
    end
  end

  // Every output is registered, so it changes only on a rising edge of its own clock
  // (or in a reset); a domain clocked from the wrong source shows here first.
  realtime clk_edge_ns = 0.0;
  realtime apb_edge_ns = 0.0;
  logic [1:0] edge_phase = 2'd0;

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
    edge_phase = scan_phase;
  end

  always @(posedge apb_clk) begin
    apb_edge_ns = $realtime;
  end

  always @(tone_ready or res_valid or res_data) begin
    if (started && rst_n === 1'b1 && $realtime != clk_edge_ns) begin
      complain("tone_ready or res_* changed away from a clk rising edge");
    end
  end

  // In test mode the APB slave runs on group 3's clock instead of apb_clk.
  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (started && apb_rst_n === 1'b1 && test_mode !== 1'b1 && $realtime != apb_edge_ns) begin
      complain("apb_pready, apb_pslverr or apb_prdata changed away from an apb_clk rising edge");
    end
  end

  // In test mode group g's clock pulses on the clk edges that follow a scan_phase of g.
  // Each output bit comes from one flop, so it may change on one group's edges only.
  // Which group that is depends on where the layout puts the flop (stitching assigns
  // flops to groups by place), so the bench learns it from the bit's first change.
  localparam int OUTPUT_BITS = 100;
  wire [OUTPUT_BITS-1:0] outputs_now = {apb_prdata, apb_pslverr, apb_pready, res_data, res_valid, tone_ready};
  logic [OUTPUT_BITS-1:0] outputs_last = '0;
  int output_group [OUTPUT_BITS];

  initial begin
    foreach (output_group[i]) begin
      output_group[i] = -1;
    end
  end

  always @(outputs_now) begin
    if (started && test_mode === 1'b1 && rst_n === 1'b1 && apb_rst_n === 1'b1) begin
      for (int i = 0; i < OUTPUT_BITS; i++) begin
        if (outputs_now[i] !== outputs_last[i]) begin
          if (output_group[i] < 0) begin
            output_group[i] = int'(edge_phase);
          end else if (output_group[i] != int'(edge_phase)) begin
            complain($sformatf("output bit %0d changed in test mode after scan_phase %0d, earlier after %0d",
                               i, edge_phase, output_group[i]));
          end
        end
      end
    end
    outputs_last = outputs_now;
  end

  // the shift-phase counter rests outside test mode
  always @(posedge clk) begin
    if (started && rst_n && test_mode !== 1'b1) begin
      assert (scan_phase === 2'd0) else complain("scan_phase not 0 outside test mode");
    end
  end

  // no unknown on the handshake outputs once running
  always @(posedge clk) begin
    if (started && rst_n) begin
      assert (!$isunknown({tone_ready, res_valid})) else complain("tone_ready or res_valid unknown");
      if (res_valid === 1'b1) begin
        assert (!$isunknown(res_data)) else complain("res_data unknown while res_valid");
      end
    end
  end

  always @(posedge apb_clk) begin
    if (started && apb_rst_n && apb_psel && apb_penable) begin
      assert (!$isunknown(apb_pready)) else complain("apb_pready unknown in an access");
      if (apb_pready === 1'b1) begin
        assert (!$isunknown(apb_pslverr)) else complain("apb_pslverr unknown at the end of an access");
      end
    end
  end

endmodule
