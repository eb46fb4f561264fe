// Ranging sequencer
//
// The sequencer runs each full ranging set through pass 1 (16 passes of one root slot and one
// antenna each), the peak search of every slot, the cancellation, pass 2 and the second search,
// then sends the done record and releases the set. It keeps one configuration shadow per set,
// issues the tone reads and the lane steps, and owns the ranging buffer port, on which cancel
// writes and sequencer reads take alternate cycles.

module rbd_sequencer #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Live configuration
  input  logic [7:0]   cfg_ncs,
  input  logic [31:0]  cfg_root,
  input  logic [4:0]   cfg_scale,
  input  logic [7:0]   cfg_factor,

  // Ranging sets from the tone input
  input  logic         rng_load,
  input  logic         rng_load_set,
  input  logic [7:0]   rng_load_tag,
  input  logic         rng_full,
  input  logic         rng_full_set,
  output logic [1:0]   rng_release,

  input  logic         bist_hold,
  output logic         idle,
  output logic         busy,

  // Ranging buffer port
  output logic         buffer_set,
  output logic [1:0]   buffer_men,
  output logic         buffer_wen,
  output logic [7:0]   buffer_addr,
  output logic [47:0]  buffer_din,
  output logic [1:0]   buffer_half,

  // Product unit and lanes
  output logic         product_active,
  output logic         step_valid,
  output logic         step_first,
  output logic         step_last,
  output logic [7:0]   root,
  output logic [1:0]   antenna,
  output logic         mode_list,
  output logic         mode_sweep,
  output logic [7:0]   round_base,

  // Power unit
  output logic         pass_start,
  output logic         collect,
  output logic [1:0]   slot,
  output logic [4:0]   scale,
  input  logic         power_busy,

  // Peak search
  output logic         search_start,
  output logic         second_pass,
  output logic [7:0]   ncs,
  output logic [7:0]   factor,
  input  logic         search_done,
  input  logic         search_limit,
  input  logic         detect_valid,
  output logic         detect_ready,
  input  logic [4:0]   detect_code,
  input  logic [7:0]   detect_offset,
  input  logic [31:0]  detect_value,

  // Cancellation
  output logic         cancel_active,
  output logic         slot_start,
  output logic         group_load,
  output logic         amplitude_start,
  output logic         sweep_start,
  input  logic         cancel_busy,
  input  logic         cancel_take,
  input  logic         list_known,
  input  logic         list_end,
  input  logic [3:0]   group_size,
  input  logic         write_men,
  input  logic [7:0]   write_addr,
  input  logic [23:0]  write_data,

  // Ranging records
  output logic         rrec_valid,
  input  logic         rrec_ready,
  output logic [63:0]  rrec_data,

  // Status
  output logic [3:0]   status_phase,
  output logic [3:0]   status_group,
  output logic [3:0]   status_entries,
  output logic [1:0]   set_full,
  output logic [15:0]  pass_cycles,
  output logic         limit_found
);

  localparam logic [7:0] LANE_STEP = 8'(LANES);
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  typedef enum logic [3:0] {
    IDLE,
    PASS_START,
    PASS_RUN,
    PASS_DRAIN,
    SEARCH_START,
    SEARCH_WAIT,
    CANCEL_SLOT,
    CANCEL_CHECK,
    CANCEL_LOAD,
    CANCEL_LOADED,
    AMPLITUDE_RUN,
    AMPLITUDE_DRAIN,
    AMPLITUDE_WAIT,
    SWEEP_RUN,
    SWEEP_DRAIN,
    REPORT
  } state_t;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_PASS1 = 3'd1;
  localparam logic [2:0] PHASE_SEARCH1 = 3'd2;
  localparam logic [2:0] PHASE_CANCEL = 3'd3;
  localparam logic [2:0] PHASE_PASS2 = 3'd4;
  localparam logic [2:0] PHASE_SEARCH2 = 3'd5;
  localparam logic [2:0] PHASE_REPORT = 3'd6;

  state_t      state;
  logic [2:0]  phase;

  // Configuration shadows
  logic [7:0]  shadow_ncs [2];
  logic [31:0] shadow_root [2];
  logic [4:0]  shadow_scale [2];
  logic [7:0]  shadow_factor [2];
  logic [7:0]  shadow_tag [2];

  logic [1:0]  pending;
  logic        processing;
  logic        current;
  logic [7:0]  tag;

  logic [7:0]  tone_count;
  logic [3:0]  drain;
  logic        read_men;
  logic [7:0]  read_addr;
  logic [3:0]  read_delay;
  logic [7:0]  sweep_reads;
  logic        sweep_gap;
  logic [15:0] pass_timer;
  logic [7:0]  records_sent;
  logic [3:0]  limit_flags;
  logic        record_free;
  logic        record_take;
  logic [1:0]  record_type;
  logic [23:0] record_head;
  logic [31:0] record_value;
  logic [7:0]  read_base;

  assign record_free = !rrec_valid || rrec_ready;
  assign read_base = (state == SWEEP_RUN) ? sweep_reads : tone_count;

  // Shadows, loaded in the cycle the first beat is written
  logic [1:0] shadow_clk;

  for (genvar i = 0; i < 2; i++) begin : gen_shadow
    rbd_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (rng_load && (rng_load_set == i)),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[i])
    );

    // Each set's shadow is a register of its own block, since the two load on
    // different clocks.
    logic [7:0]  held_ncs;
    logic [31:0] held_root;
    logic [4:0]  held_scale;
    logic [7:0]  held_factor;
    logic [7:0]  held_tag;

    always_ff @(posedge shadow_clk[i]) begin
      held_ncs <= cfg_ncs;
      held_root <= cfg_root;
      held_scale <= cfg_scale;
      held_factor <= cfg_factor;
      held_tag <= rng_load_tag;
    end

    assign shadow_ncs[i] = held_ncs;
    assign shadow_root[i] = held_root;
    assign shadow_scale[i] = held_scale;
    assign shadow_factor[i] = held_factor;
    assign shadow_tag[i] = held_tag;
  end

  assign root = shadow_root[current][8*slot +: 8];
  assign ncs = shadow_ncs[current];
  assign scale = shadow_scale[current];
  assign factor = shadow_factor[current];
  assign tag = shadow_tag[current];

  // Set queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else begin
      if (rng_full) begin
        pending[rng_full_set] <= 1'b1;
      end
      if (state == IDLE && !processing && !bist_hold && pending != 2'd0) begin
        pending[pending[0] ? 1'b0 : 1'b1] <= 1'b0;
      end
    end
  end

  assign busy = processing;
  assign idle = !processing && (pending == 2'd0);
  assign set_full = pending | (processing ? (current ? 2'b10 : 2'b01) : 2'b00);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= PHASE_IDLE;
      processing <= 1'b0;
      current <= 1'b0;
      slot <= 2'd0;
      antenna <= 2'd0;
      round_base <= 8'd0;
      tone_count <= 8'd0;
      drain <= 4'd0;
      status_group <= 4'd0;
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      read_men <= 1'b0;
      read_addr <= 8'd0;
      read_delay <= 4'd0;
      sweep_reads <= 8'd0;
      sweep_gap <= 1'b0;
      pass_start <= 1'b0;
      search_start <= 1'b0;
      slot_start <= 1'b0;
      group_load <= 1'b0;
      amplitude_start <= 1'b0;
      sweep_start <= 1'b0;
      rng_release <= 2'd0;
      pass_timer <= 16'd0;
      pass_cycles <= 16'd0;
      records_sent <= 8'd0;
      limit_flags <= 4'd0;
      rrec_valid <= 1'b0;
      record_type <= 2'd0;
      record_head <= 24'd0;
      record_value <= 32'd0;
      record_take <= 1'b0;
    end else begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      read_men <= 1'b0;
      pass_start <= 1'b0;
      search_start <= 1'b0;
      slot_start <= 1'b0;
      group_load <= 1'b0;
      amplitude_start <= 1'b0;
      sweep_start <= 1'b0;
      rng_release <= 2'd0;
      record_take <= 1'b0;
      if (rrec_ready) begin
        rrec_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (!processing && !bist_hold && pending != 2'd0) begin
            processing <= 1'b1;
            current <= !pending[0];
            phase <= PHASE_PASS1;
            state <= PASS_START;
            slot <= 2'd0;
            antenna <= 2'd0;
            records_sent <= 8'd0;
            limit_flags <= 4'd0;
          end
        end

        // Correlation pass of one slot and antenna
        PASS_START: begin
          pass_start <= 1'b1;
          round_base <= 8'd0;
          tone_count <= 8'd0;
          pass_timer <= 16'd0;
          state <= PASS_RUN;
        end

        PASS_RUN: begin
          step_valid <= 1'b1;
          step_first <= (tone_count == 8'd0);
          step_last <= (tone_count == 8'd138);
          read_men <= 1'b1;
          read_addr <= read_base + 8'd2;
          pass_timer <= pass_timer + 16'd1;
          if (tone_count != 8'd138) begin
            tone_count <= tone_count + 8'd1;
          end else begin
            tone_count <= 8'd0;
            if ({1'b0, round_base} + {1'b0, LANE_STEP} < 9'd139) begin
              round_base <= round_base + LANE_STEP;
            end else begin
              state <= PASS_DRAIN;
              drain <= DRAIN_CYCLES;
            end
          end
        end

        PASS_DRAIN: begin
          if (pass_timer != 16'hFFFF) begin
            pass_timer <= pass_timer + 16'd1;
          end
          if (drain != 4'd0) begin
            drain <= drain - 4'd1;
          end else if (!power_busy) begin
            if (pass_timer > pass_cycles) begin
              pass_cycles <= pass_timer;
            end
            if (antenna != 2'd3) begin
              antenna <= antenna + 2'd1;
              state <= PASS_START;
            end else if (slot != 2'd3) begin
              antenna <= 2'd0;
              slot <= slot + 2'd1;
              state <= PASS_START;
            end else begin
              antenna <= 2'd0;
              slot <= 2'd0;
              state <= SEARCH_START;
              phase <= (phase == PHASE_PASS1) ? PHASE_SEARCH1 : PHASE_SEARCH2;
            end
          end
        end

        // Peak search of each slot
        SEARCH_START: begin
          search_start <= 1'b1;
          state <= SEARCH_WAIT;
        end

        SEARCH_WAIT: begin
          if (detect_valid && !record_take && record_free) begin
            record_take <= 1'b1;
            rrec_valid <= 1'b1;
            record_type <= 2'd1;
            record_head <= {tag, second_pass, slot, detect_code, detect_offset};
            record_value <= detect_value;
            records_sent <= records_sent + 8'd1;
          end
          if (search_done) begin
            limit_flags[slot] <= limit_flags[slot] | search_limit;
            if (slot != 2'd3) begin
              slot <= slot + 2'd1;
              state <= SEARCH_START;
            end else if (phase == PHASE_SEARCH1) begin
              slot <= 2'd0;
              phase <= PHASE_CANCEL;
              state <= CANCEL_SLOT;
            end else begin
              slot <= 2'd0;
              phase <= PHASE_REPORT;
              state <= REPORT;
            end
          end
        end

        // Cancellation, slot by slot and group by group; the first-pass search runs again to
        // deliver the slot's detections
        CANCEL_SLOT: begin
          slot_start <= 1'b1;
          search_start <= 1'b1;
          status_group <= 4'd0;
          drain <= 4'd1;
          state <= CANCEL_CHECK;
        end

        CANCEL_CHECK: begin
          if (drain != 4'd0) begin
            drain <= drain - 4'd1;
          end else if (!list_known) begin
            drain <= 4'd0;
          end else if (list_end) begin
            status_group <= 4'd0;
            if (slot != 2'd3) begin
              slot <= slot + 2'd1;
              state <= CANCEL_SLOT;
            end else begin
              slot <= 2'd0;
              antenna <= 2'd0;
              phase <= PHASE_PASS2;
              state <= PASS_START;
            end
          end else begin
            group_load <= 1'b1;
            drain <= 4'd1;
            state <= CANCEL_LOAD;
          end
        end

        CANCEL_LOAD: begin
          if (drain != 4'd0) begin
            drain <= drain - 4'd1;
          end else if (!cancel_busy) begin
            state <= CANCEL_LOADED;
          end
        end

        CANCEL_LOADED: begin
          antenna <= 2'd0;
          tone_count <= 8'd0;
          if (group_size == 4'd0) begin
            drain <= 4'd0;
            state <= CANCEL_CHECK;
          end else begin
            state <= AMPLITUDE_RUN;
          end
        end

        AMPLITUDE_RUN: begin
          step_valid <= 1'b1;
          step_first <= (tone_count == 8'd0);
          step_last <= (tone_count == 8'd138);
          read_men <= 1'b1;
          read_addr <= read_base + 8'd2;
          if (tone_count != 8'd138) begin
            tone_count <= tone_count + 8'd1;
          end else begin
            tone_count <= 8'd0;
            drain <= DRAIN_CYCLES;
            state <= AMPLITUDE_DRAIN;
          end
        end

        AMPLITUDE_DRAIN: begin
          if (drain != 4'd0) begin
            drain <= drain - 4'd1;
          end else begin
            amplitude_start <= 1'b1;
            drain <= 4'd1;
            state <= AMPLITUDE_WAIT;
          end
        end

        AMPLITUDE_WAIT: begin
          if (drain != 4'd0) begin
            drain <= drain - 4'd1;
          end else if (!cancel_busy) begin
            sweep_start <= 1'b1;
            sweep_gap <= 1'b0;
            sweep_reads <= 8'd0;
            state <= SWEEP_RUN;
          end
        end

        // Steps every other cycle, each tone read four cycles after its step
        SWEEP_RUN: begin
          sweep_gap <= !sweep_gap;
          if (!sweep_gap && tone_count != 8'd139) begin
            step_valid <= 1'b1;
            step_first <= (tone_count == 8'd0);
            step_last <= (tone_count == 8'd138);
            tone_count <= tone_count + 8'd1;
          end
          if (read_delay[3]) begin
            read_men <= 1'b1;
            read_addr <= read_base + 8'd2;
            sweep_reads <= sweep_reads + 8'd1;
          end
          if (sweep_reads == 8'd139) begin
            drain <= DRAIN_CYCLES;
            state <= SWEEP_DRAIN;
          end
        end

        SWEEP_DRAIN: begin
          if (drain != 4'd0) begin
            drain <= drain - 4'd1;
          end else if (!cancel_busy) begin
            tone_count <= 8'd0;
            if (antenna != 2'd3) begin
              antenna <= antenna + 2'd1;
              state <= AMPLITUDE_RUN;
            end else begin
              antenna <= 2'd0;
              status_group <= status_group + 4'd1;
              state <= CANCEL_CHECK;
            end
          end
        end

        // Done record and release
        REPORT: begin
          if (record_free) begin
            rrec_valid <= 1'b1;
            record_type <= 2'd2;
            record_head <= {tag, records_sent, limit_flags, 4'h0};
            record_value <= 32'd0;
            rng_release[current] <= 1'b1;
            processing <= 1'b0;
            phase <= PHASE_IDLE;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      read_delay <= {read_delay[2:0], (state == SWEEP_RUN) && !sweep_gap && tone_count != 8'd139};
    end
  end

  // The type's top two bits and the four bits under the offset are zero in every record
  assign rrec_data = {2'b00, record_type, record_head, 4'h0, record_value};

  assign status_phase = {1'b0, phase};
  assign detect_ready = record_take || cancel_take;
  assign limit_found = (state == SEARCH_WAIT) && search_done && search_limit;
  assign status_entries = group_size;
  assign second_pass = (phase == PHASE_SEARCH2);

  // Mode flags follow the state a cycle late, well before the first step reaches the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect <= 1'b0;
      mode_list <= 1'b0;
      mode_sweep <= 1'b0;
      cancel_active <= 1'b0;
    end else begin
      collect <= (phase == PHASE_PASS1) || (phase == PHASE_PASS2);
      mode_list <= (phase == PHASE_CANCEL);
      mode_sweep <= (state == SWEEP_RUN) || (state == SWEEP_DRAIN);
      cancel_active <= (phase == PHASE_CANCEL);
    end
  end

  assign product_active = (state == PASS_RUN) || (state == PASS_DRAIN) || (state == AMPLITUDE_RUN)
                          || (state == AMPLITUDE_DRAIN) || (state == SWEEP_RUN) || (state == SWEEP_DRAIN);

  // Buffer port; reads and cancel writes never meet in one cycle
  assign buffer_set = current;
  assign buffer_men = (read_men || write_men) ? (antenna[1] ? 2'b10 : 2'b01) : 2'b00;
  assign buffer_wen = write_men;
  assign buffer_addr = write_men ? write_addr : read_addr;
  assign buffer_din = {write_data, write_data};
  assign buffer_half = antenna[0] ? 2'b10 : 2'b01;

  assert property (@(posedge clk) disable iff (!rst_n) !(read_men && write_men));

endmodule
