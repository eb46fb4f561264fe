// Power and delay profile unit
//
// After each round of a pass the unit takes the lanes' correlations one lane at a time, squares
// both components on one pipelined squarer, shifts the sum right by SCALE and saturates it to
// 32 bits. Antenna 0 writes the profile entry of hypothesis h, the other antennas add to it by a
// read-modify-write of the root slot's profile memory. The peak search reads the profiles through
// the same ports while no pass runs.

module rbd_power #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pass control
  input  logic                 pass_start,
  input  logic                 collect,
  input  logic [1:0]           slot,
  input  logic [1:0]           antenna,
  input  logic [4:0]           scale,

  // Round end, seen at E2 on the step of the last tone
  input  logic                 lane_valid,
  input  logic                 lane_last,
  input  logic [LANES*48-1:0]  results,

  // Peak search reads
  input  logic                 search_men,
  input  logic [1:0]           search_slot,
  input  logic [7:0]           search_addr,

  // Profile memories
  output logic [3:0]           profile_men,
  output logic                 profile_wen,
  output logic [7:0]           profile_addr,
  output logic [31:0]          profile_din,
  input  logic [127:0]         profile_dout,

  output logic                 busy
);

  localparam logic [3:0] LANE_COUNT = 4'(LANES);
  localparam logic [31:0] ENERGY_MAX = 32'hFFFF_FFFF;

  logic        unit_clk;
  logic        gate_enable;

  logic [4:0]  ready;
  logic        round_ready;
  logic        processing;
  logic [3:0]  lane;
  logic [2:0]  step;
  logic [7:0]  base;
  logic [3:0]  count;
  logic [7:0]  remaining;
  logic [7:0]  hypothesis;
  logic        lane_done;

  logic        port_men;
  logic        port_wen;
  logic [7:0]  port_addr;
  logic [1:0]  port_slot;

  logic [47:0]        lane_result;
  logic signed [23:0] operand;
  logic        [46:0] operand_square;
  logic        [47:0] square;
  logic        [47:0] shifted;
  logic        [31:0] energy;
  logic        [31:0] stored;
  logic        [32:0] total;
  logic               square_clk;
  logic               energy_clk;
  logic               din_clk;

  // Round end, five cycles after the last step leaves E2, when the lanes hold their results
  assign round_ready = ready[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 5'd0;
    end else begin
      ready <= {ready[3:0], collect && lane_valid && lane_last};
    end
  end

  // Clock gate
  assign gate_enable = pass_start || round_ready || processing || port_men;

  rbd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Round bookkeeping
  assign remaining = 8'd139 - base;
  assign count = (remaining < 8'(LANES)) ? remaining[3:0] : LANE_COUNT;
  assign hypothesis = base + 8'(lane);
  assign lane_done = (step == 3'd5);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      processing <= 1'b0;
      lane <= 4'd0;
      step <= 3'd0;
      base <= 8'd0;
    end else begin
      if (pass_start) begin
        base <= 8'd0;
      end else if (round_ready) begin
        processing <= 1'b1;
        lane <= 4'd0;
        step <= 3'd0;
      end else if (processing) begin
        if (!lane_done) begin
          step <= step + 3'd1;
        end else if (lane == count - 4'd1) begin
          processing <= 1'b0;
          base <= base + 8'(LANES);
        end else begin
          step <= 3'd0;
          lane <= lane + 4'd1;
        end
      end
    end
  end

  assign busy = processing || (|ready);

  // Squarer, one component per cycle: operand, square, sum
  always_comb begin
    lane_result = results[47:0];
    for (int l = 1; l < LANES; l++) begin
      if (lane == 4'(l)) begin
        lane_result = results[48*l +: 48];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (step == 3'd0) begin
      operand <= lane_result[47:24];
    end else begin
      operand <= lane_result[23:0];
    end
    operand_square <= 47'(operand * operand);
  end

  // The square, the energy and the write data load on gates of their own, in place of
  // hold multiplexers, each open only where the unit's gate is.
  rbd_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (gate_enable && (step == 3'd2 || step == 3'd3)),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (step == 3'd2) begin
      square <= {1'b0, operand_square};
    end else begin
      square <= square + {1'b0, operand_square};
    end
  end

  // Scale and saturate
  assign shifted = square >> scale;

  rbd_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (gate_enable && step == 3'd4),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy <= (|shifted[47:32]) ? ENERGY_MAX : shifted[31:0];
  end

  // Antenna sum
  assign stored = profile_dout[32*port_slot +: 32];
  assign total = {1'b0, energy} + {1'b0, stored};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_addr <= 8'd0;
      port_slot <= 2'd0;
    end else begin
      port_men <= processing && ((step == 3'd0 && antenna != 2'd0) || lane_done);
      port_wen <= processing && lane_done;
      port_addr <= hypothesis;
      port_slot <= slot;
    end
  end

  rbd_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (gate_enable && lane_done),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    if (antenna == 2'd0) begin
      profile_din <= energy;
    end else if (total[32]) begin
      profile_din <= ENERGY_MAX;
    end else begin
      profile_din <= total[31:0];
    end
  end

  // Profile ports, shared with the peak search
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      profile_men[s] = (port_men && port_slot == 2'(s)) || (search_men && search_slot == 2'(s));
    end
  end

  assign profile_wen = port_wen && !search_men;
  assign profile_addr = search_men ? search_addr : port_addr;

endmodule
