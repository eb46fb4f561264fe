// Result queue and the res_* port.
// Records from the ranging, BR and framing sources enter a four-deep queue, one a
// cycle, with ranging first and framing last when several offer together. A full
// queue holds every producer off, so no record is dropped. The head moves into the
// port register whenever that register is empty or being taken.

module rbd_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rrec_valid,
  output logic        rrec_ready,
  input  logic [63:0] rrec_data,

  input  logic        brec_valid,
  output logic        brec_ready,
  input  logic [63:0] brec_data,

  input  logic        erec_valid,
  output logic        erec_ready,
  input  logic [63:0] erec_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  output logic        stalled
);

  logic        full;
  logic        push;
  logic [63:0] push_data;
  logic        pop;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [63:0] entry [4];
  logic [3:0]  entry_clk;
  logic        port_clk;

  // Source arbitration
  assign full = count[2];
  assign rrec_ready = ~full;
  assign brec_ready = ~full & ~rrec_valid;
  assign erec_ready = ~full & ~rrec_valid & ~brec_valid;
  assign push = ~full & (rrec_valid | brec_valid | erec_valid);

  // A producer waits on a full queue
  assign stalled = full & (rrec_valid | brec_valid | erec_valid);

  always_comb begin
    if (rrec_valid) begin
      push_data = rrec_data;
    end else if (brec_valid) begin
      push_data = brec_data;
    end else begin
      push_data = erec_data;
    end
  end

  // Queue
  assign pop = (count != 3'd0) & (~res_valid | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    rbd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (pop) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  rbd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 64'd0;
    end else begin
      res_data <= entry[read_pointer];
    end
  end

endmodule
