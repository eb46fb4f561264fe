// Tone stream input, framing checks and buffer allocation.
// Beats enter a two-entry skid register with a registered tone_ready. The front
// beat opens, continues or closes an opportunity, which is written to a free
// ranging set or BR half, and framing faults drop the opportunity with one error
// record. Buffers are handed over on completion and come back by release pulses.

module rbd_tone_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic        tone_first,
  input  logic        tone_last,
  input  logic        tone_kind,
  input  logic [7:0]  tone_tag,
  input  logic [95:0] tone_data,

  input  logic        enable,
  input  logic        bist_block,
  input  logic        scan_en,

  output logic        rng_load,
  output logic        rng_load_set,
  output logic [7:0]  rng_load_tag,
  output logic        rng_full,
  output logic        rng_full_set,
  input  logic [1:0]  rng_release,
  output logic        rng_wr_men,
  output logic        rng_wr_set,
  output logic [7:0]  rng_wr_addr,
  output logic [95:0] rng_wr_data,

  output logic        br_load,
  output logic        br_load_half,
  output logic [7:0]  br_load_tag,
  output logic        br_full,
  output logic        br_full_half,
  input  logic [1:0]  br_release,
  output logic        br_wr_men,
  output logic [7:0]  br_wr_addr,
  output logic [95:0] br_wr_data,

  output logic        err_valid,
  input  logic        err_ready,
  output logic [63:0] err_data,

  output logic        stray_flag,
  output logic        framing_flag,
  output logic        skid_full,
  output logic [1:0]  set_busy,
  output logic [1:0]  half_busy,
  output logic        idle
);

  localparam logic [7:0] RANGING_LENGTH = 8'd144;
  localparam logic [7:0] BR_LENGTH = 8'd108;

  localparam logic [3:0] REASON_SHORT = 4'd1;
  localparam logic [3:0] REASON_LONG = 4'd2;
  localparam logic [3:0] REASON_RESTART = 4'd3;

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_FULL = 2'd2;

  // Beat: first, last, kind, tag, data
  localparam int BEAT_WIDTH = 107;

  logic                  accept;
  logic [BEAT_WIDTH-1:0] input_beat;
  logic                  front_valid;
  logic [BEAT_WIDTH-1:0] front_beat;
  logic                  skid_valid;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic                  consume;
  logic                  front_load;
  logic                  skid_load;
  logic                  front_valid_next;
  logic                  skid_valid_next;
  logic                  front_clk;
  logic                  skid_clk;

  logic                  beat_first;
  logic                  beat_last;
  logic                  beat_kind;
  logic [7:0]            beat_tag;
  logic [95:0]           beat_data;

  logic                  open;
  logic                  open_kind;
  logic                  open_index;
  logic [7:0]            open_tag;
  logic [7:0]            count;
  logic [1:0]            set_state [2];
  logic [1:0]            half_state [2];

  logic                  set_free_any;
  logic                  set_pick;
  logic                  half_free_any;
  logic                  half_pick;
  logic                  allocation_ok;
  logic [7:0]            expected_length;
  logic                  count_reached;

  logic                  do_restart;
  logic                  do_lone;
  logic                  do_open;
  logic                  do_write;
  logic                  do_complete;
  logic                  do_short;
  logic                  do_long;
  logic                  do_stray;
  logic                  make_error;
  logic [3:0]            error_reason;
  logic [7:0]            error_tag;
  logic                  error_load;
  logic                  error_clk;
  logic                  err_seen;
  logic [7:0]            err_tag;
  logic [1:0]            err_reason;
  logic                  drop_open;
  logic                  action_ok;
  logic                  open_load;
  logic                  open_clk;

  logic                  write_fire;
  logic                  write_clk;
  logic [95:0]           write_data;
  logic [7:0]            write_addr;

  // Skid register
  assign accept = tone_valid & tone_ready;
  assign input_beat = {tone_first, tone_last, tone_kind, tone_tag, tone_data};

  assign front_load = (~front_valid | consume) & (skid_valid | accept);
  assign skid_load = accept & front_valid & ~consume & ~skid_valid;
  assign front_valid_next = front_load | (front_valid & ~consume);
  assign skid_valid_next = skid_load | (skid_valid & front_valid & ~consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      skid_valid <= 1'b0;
      tone_ready <= 1'b0;
    end else begin
      front_valid <= front_valid_next;
      skid_valid <= skid_valid_next;
      tone_ready <= enable & ~bist_block & ~skid_valid_next;
    end
  end

  rbd_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  rbd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge front_clk) begin
    front_beat <= skid_valid ? skid_beat : input_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= input_beat;
  end

  assign beat_first = front_beat[106];
  assign beat_last = front_beat[105];
  assign beat_kind = front_beat[104];
  assign beat_tag = front_beat[103:96];
  assign beat_data = front_beat[95:0];

  // Buffer allocation, set A and half 0 first
  assign set_free_any = (set_state[0] == BUFFER_FREE) | (set_state[1] == BUFFER_FREE);
  assign set_pick = set_state[0] != BUFFER_FREE;
  assign half_free_any = (half_state[0] == BUFFER_FREE) | (half_state[1] == BUFFER_FREE);
  assign half_pick = half_state[0] != BUFFER_FREE;
  assign allocation_ok = beat_kind ? half_free_any : set_free_any;

  assign expected_length = open_kind ? BR_LENGTH : RANGING_LENGTH;
  assign count_reached = (count + 8'd1) == expected_length;

  // Front beat decision
  // A tone_first while open first drops the open opportunity and keeps the beat,
  // which starts the new one in the next cycle.
  always_comb begin
    do_restart = 1'b0;
    do_lone = 1'b0;
    do_open = 1'b0;
    do_write = 1'b0;
    do_complete = 1'b0;
    do_short = 1'b0;
    do_long = 1'b0;
    do_stray = 1'b0;
    if (front_valid) begin
      if (beat_first && open) begin
        do_restart = 1'b1;
      end else if (beat_first && beat_last) begin
        do_lone = 1'b1;
      end else if (beat_first) begin
        do_open = allocation_ok;
        do_write = allocation_ok;
      end else if (open && beat_last) begin
        do_complete = count_reached;
        do_write = count_reached;
        do_short = ~count_reached;
      end else if (open) begin
        do_write = ~count_reached;
        do_long = count_reached;
      end else begin
        do_stray = 1'b1;
      end
    end
  end

  assign make_error = do_restart | do_lone | do_short | do_long;
  assign drop_open = do_restart | do_short | do_long;
  assign action_ok = front_valid & ~(make_error & err_valid) & ~(beat_first & ~open & ~beat_last & ~allocation_ok);
  assign consume = front_valid & action_ok & ~do_restart;

  always_comb begin
    error_reason = REASON_SHORT;
    error_tag = open_tag;
    if (do_restart) begin
      error_reason = REASON_RESTART;
    end else if (do_long) begin
      error_reason = REASON_LONG;
    end else if (do_lone) begin
      error_tag = beat_tag;
    end
  end

  // Opportunity state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= 8'd0;
    end else if (action_ok) begin
      if (do_open) begin
        open <= 1'b1;
        count <= 8'd1;
      end else if (do_write) begin
        count <= count + 8'd1;
      end
      if (do_complete || drop_open) begin
        open <= 1'b0;
      end
    end
  end

  // Opening registers
  assign open_load = action_ok & do_open;

  rbd_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_kind <= 1'b0;
      open_index <= 1'b0;
      open_tag <= 8'd0;
      rng_load_set <= 1'b0;
      br_load_half <= 1'b0;
    end else begin
      open_kind <= beat_kind;
      open_index <= beat_kind ? half_pick : set_pick;
      open_tag <= beat_tag;
      rng_load_set <= set_pick;
      br_load_half <= half_pick;
    end
  end

  // Buffer states
  for (genvar i = 0; i < 2; i++) begin : gen_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_state[i] <= BUFFER_FREE;
      end else if (action_ok && do_open && !beat_kind && (set_pick == i)) begin
        set_state[i] <= BUFFER_FILLING;
      end else if (action_ok && do_complete && !open_kind && (open_index == i)) begin
        set_state[i] <= BUFFER_FULL;
      end else if (action_ok && drop_open && !open_kind && (open_index == i)) begin
        set_state[i] <= BUFFER_FREE;
      end else if (rng_release[i] && (set_state[i] == BUFFER_FULL)) begin
        set_state[i] <= BUFFER_FREE;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_state[i] <= BUFFER_FREE;
      end else if (action_ok && do_open && beat_kind && (half_pick == i)) begin
        half_state[i] <= BUFFER_FILLING;
      end else if (action_ok && do_complete && open_kind && (open_index == i)) begin
        half_state[i] <= BUFFER_FULL;
      end else if (action_ok && drop_open && open_kind && (open_index == i)) begin
        half_state[i] <= BUFFER_FREE;
      end else if (br_release[i] && (half_state[i] == BUFFER_FULL)) begin
        half_state[i] <= BUFFER_FREE;
      end
    end

    assign set_busy[i] = set_state[i] != BUFFER_FREE;
    assign half_busy[i] = half_state[i] != BUFFER_FREE;
  end

  // Buffer write
  assign write_fire = action_ok & do_write;

  always_comb begin
    if (do_open) begin
      write_addr = {beat_kind & half_pick, 7'd0};
    end else if (open_kind) begin
      write_addr = {open_index, count[6:0]};
    end else begin
      write_addr = count;
    end
  end

  rbd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_fire),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= beat_data;
  end

  assign rng_wr_data = write_data;
  assign br_wr_data = write_data;

  // Both buffer kinds share one address register, loaded with the data on the write clock
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_wr_set <= 1'b0;
      rng_wr_addr <= 8'd0;
    end else begin
      rng_wr_set <= do_open ? set_pick : open_index;
      rng_wr_addr <= write_addr;
    end
  end

  assign br_wr_addr = rng_wr_addr;

  // Load and completion pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_wr_men <= 1'b0;
      br_wr_men <= 1'b0;
      rng_load <= 1'b0;
      br_load <= 1'b0;
      rng_full <= 1'b0;
      br_full <= 1'b0;
      rng_full_set <= 1'b0;
    end else begin
      rng_wr_men <= write_fire & ~(do_open ? beat_kind : open_kind);
      br_wr_men <= write_fire & (do_open ? beat_kind : open_kind);
      rng_load <= action_ok & do_open & ~beat_kind;
      br_load <= action_ok & do_open & beat_kind;
      rng_full <= action_ok & do_complete & ~open_kind;
      br_full <= action_ok & do_complete & open_kind;
      if (action_ok && do_complete) begin
        rng_full_set <= open_index;
      end
    end
  end

  assign rng_load_tag = open_tag;
  assign br_load_tag = open_tag;
  assign br_full_half = rng_full_set;

  // Error record and flags
  assign error_load = action_ok & make_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      framing_flag <= 1'b0;
      stray_flag <= 1'b0;
    end else begin
      if (error_load) begin
        err_valid <= 1'b1;
      end else if (err_ready) begin
        err_valid <= 1'b0;
      end
      framing_flag <= error_load;
      stray_flag <= consume & do_stray;
    end
  end

  rbd_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // Only the tag and the low two reason bits vary, and the type field reads 0 from reset to
  // the first error and E after it, so one flag drives its three set bits.
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_seen <= 1'b0;
      err_tag <= 8'd0;
      err_reason <= 2'd0;
    end else begin
      err_seen <= 1'b1;
      err_tag <= error_tag;
      err_reason <= error_reason[1:0];
    end
  end

  assign err_data = {{3{err_seen}}, 1'b0, err_tag, 2'b00, err_reason, 48'd0};

  assign skid_full = front_valid | skid_valid;

  assign idle = ~tone_ready & ~front_valid & ~skid_valid & ~open & ~err_valid & ~rng_wr_men & ~br_wr_men
              & (set_busy == 2'b00) & (half_busy == 2'b00);

endmodule
