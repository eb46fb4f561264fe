// Uplink ranging and bandwidth-request detector
//
// The top connects the units and the ten memory wrappers and gives every unit the clock of its
// scan group: group 0 the tone input, product, cancel, sequencer and ranging buffers, groups 1 and
// 2 one half of the lanes each, group 3 power, peak search, profiles, decoder, BR buffers, result
// queue, register file and BIST. Port muxes in front of the macros choose between the tone writes
// and the processing that owns the other buffer.

module rbd_top #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic [1:0]  scan_phase,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic        tone_first,
  input  logic        tone_last,
  input  logic        tone_kind,
  input  logic [7:0]  tone_tag,
  input  logic [95:0] tone_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam int COPIES = (LANES + 1) / 2;
  localparam int FIRST_HALF = (LANES + 1) / 2;

  // Clocks and resets
  logic [3:0]   group_clk;
  logic         apb_clk_muxed;
  logic         core_rst_n;
  logic         apb_core_rst_n;

  // Configuration and status
  logic         cfg_enable;
  logic [7:0]   cfg_ncs;
  logic [31:0]  cfg_root;
  logic [4:0]   cfg_scale;
  logic [7:0]   cfg_factor;
  logic [4:0]   cfg_br_scale;
  logic [7:0]   cfg_br_factor;
  logic [31:0]  status;
  logic [4:0]   flag_set;
  logic         queue_stalled;
  logic [15:0]  pass_cycles;
  logic         bist_start;
  logic [31:0]  bist_status;

  // Tone input
  logic         rng_load;
  logic         rng_load_set;
  logic [7:0]   rng_load_tag;
  logic         rng_full;
  logic         rng_full_set;
  logic [1:0]   rng_release;
  logic         rng_wr_men;
  logic         rng_wr_set;
  logic [7:0]   rng_wr_addr;
  logic [95:0]  rng_wr_data;
  logic         br_load;
  logic         br_load_half;
  logic [7:0]   br_load_tag;
  logic         br_full;
  logic         br_full_half;
  logic [1:0]   br_release;
  logic         br_wr_men;
  logic [7:0]   br_wr_addr;
  logic [95:0]  br_wr_data;
  logic         erec_valid;
  logic         erec_ready;
  logic [63:0]  erec_data;
  logic         stray_flag;
  logic         framing_flag;
  logic         skid_full;
  logic [1:0]   set_busy;
  logic [1:0]   half_busy;
  logic         input_idle;

  // Sequencer
  logic         seq_idle;
  logic         seq_busy;
  logic         buffer_set;
  logic [1:0]   buffer_men;
  logic         buffer_wen;
  logic [7:0]   buffer_addr;
  logic [47:0]  buffer_din;
  logic [1:0]   buffer_half;
  logic [47:0]  buffer_bm;
  logic         product_active;
  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic [7:0]   root;
  logic [1:0]   antenna;
  logic         mode_list;
  logic         mode_sweep;
  logic [7:0]   round_base;
  logic         pass_start;
  logic         collect;
  logic [1:0]   slot;
  logic [4:0]   scale;
  logic         power_busy;
  logic         search_start;
  logic         second_pass;
  logic [7:0]   ncs;
  logic [7:0]   factor;
  logic         search_done;
  logic         search_limit;
  logic         detect_valid;
  logic         detect_ready;
  logic [4:0]   detect_code;
  logic [7:0]   detect_offset;
  logic [31:0]  detect_value;
  logic         cancel_active;
  logic         slot_start;
  logic         group_load;
  logic         amplitude_start;
  logic         sweep_start;
  logic         cancel_busy;
  logic         cancel_take;
  logic         list_known;
  logic         list_end;
  logic [3:0]   group_size;
  logic         write_men;
  logic [7:0]   write_addr;
  logic [23:0]  write_data;
  logic         rrec_valid;
  logic         rrec_ready;
  logic [63:0]  rrec_data;
  logic [3:0]   status_phase;
  logic [3:0]   status_group;
  logic [3:0]   status_entries;
  logic [1:0]   set_full;
  logic         limit_found;

  // Product and lanes
  logic         lane_valid;
  logic         lane_first;
  logic         lane_last;
  logic [7:0]   zc_phase;
  logic [23:0]  tone;
  logic [COPIES*28-1:0] product;
  logic [LANES*48-1:0]  results;
  logic [LANES*30-1:0]  rebuilt;
  logic         entry_load;
  logic [3:0]   entry_lane;
  logic [7:0]   entry_hypothesis;
  logic         entry_active;
  logic         amplitude_load;
  logic [3:0]   amplitude_lane;
  logic [27:0]  amplitude;

  // Peak search and profiles
  logic         search_men;
  logic [1:0]   search_slot;
  logic [7:0]   search_addr;
  logic [7:0]   detect_hypothesis;
  logic         detect_lower;
  logic         detect_upper;
  logic [3:0]   profile_men;
  logic         profile_wen;
  logic [7:0]   profile_addr;
  logic [31:0]  profile_din;
  logic [127:0] profile_dout;

  // Request decoder and result queue
  logic         dec_men;
  logic [7:0]   dec_addr;
  logic         dec_stall;
  logic [95:0]  dec_dout;
  logic         brec_valid;
  logic         brec_ready;
  logic [63:0]  brec_data;
  logic         dec_busy;
  logic         dec_idle;

  // BIST
  logic         bist_active;
  logic         bist_run;
  logic         bist_refused;
  logic         func_idle;
  logic [9:0]   bist_men;
  logic [9:0]   bist_wen;
  logic [9:0]   bist_ren;
  logic [79:0]  bist_addr;
  logic [479:0] bist_din;
  logic [9:0]   bist_bm;
  logic [287:0] dout_48;
  logic [127:0] dout_32;

  // Ranging and BR buffer ports
  logic         rng_men [4];
  logic         rng_wen [4];
  logic [7:0]   rng_addr [4];
  logic [47:0]  rng_din [4];
  logic [47:0]  rng_bm [4];
  logic [47:0]  rng_dout [4];
  logic [47:0]  br_dout [2];

  // Scan chains are stitched by the layout flow
  assign scan_out = 16'd0;

  // Test clocking
  rbd_test_clock u_test_clock (
    .clk         (clk),
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .group_clk   (group_clk),
    .apb_clk_out (apb_clk_muxed),
    .scan_phase  (scan_phase)
  );

  // Reset synchronizers
  rbd_reset_sync u_core_reset (
    .clk       (group_clk[0]),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rbd_reset_sync u_apb_reset (
    .clk       (apb_clk_muxed),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_core_rst_n)
  );

  // Register file
  rbd_apb_regs u_regs (
    .apb_clk        (apb_clk_muxed),
    .apb_rst_n      (apb_core_rst_n),
    .clk            (group_clk[3]),
    .rst_n          (core_rst_n),
    .core_rst_n_raw (rst_n),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_enable     (cfg_enable),
    .cfg_ncs        (cfg_ncs),
    .cfg_root       (cfg_root),
    .cfg_scale      (cfg_scale),
    .cfg_factor     (cfg_factor),
    .cfg_br_scale   (cfg_br_scale),
    .cfg_br_factor  (cfg_br_factor),
    .status         (status),
    .flag_set       (flag_set),
    .pass_cycles    (pass_cycles),
    .bist_start     (bist_start),
    .bist_status    (bist_status),
    .lanes          (8'(LANES))
  );

  // Status word
  assign status[0] = seq_busy;
  assign status[1] = dec_busy;
  assign status[3:2] = set_full;
  assign status[5:4] = half_busy;
  assign status[6] = skid_full;
  assign status[7] = bist_active;
  assign status[11:8] = status_phase;
  assign status[13:12] = slot;
  assign status[15:14] = antenna;
  assign status[19:16] = status_group;
  assign status[23:20] = status_entries;
  assign status[31:24] = 8'd0;

  assign flag_set = {queue_stalled, limit_found, bist_refused, stray_flag, framing_flag};

  // Tone input
  rbd_tone_input u_tone_input (
    .clk          (group_clk[0]),
    .rst_n        (core_rst_n),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_first   (tone_first),
    .tone_last    (tone_last),
    .tone_kind    (tone_kind),
    .tone_tag     (tone_tag),
    .tone_data    (tone_data),
    .enable       (cfg_enable),
    .bist_block   (bist_active),
    .scan_en      (scan_en),
    .rng_load     (rng_load),
    .rng_load_set (rng_load_set),
    .rng_load_tag (rng_load_tag),
    .rng_full     (rng_full),
    .rng_full_set (rng_full_set),
    .rng_release  (rng_release),
    .rng_wr_men   (rng_wr_men),
    .rng_wr_set   (rng_wr_set),
    .rng_wr_addr  (rng_wr_addr),
    .rng_wr_data  (rng_wr_data),
    .br_load      (br_load),
    .br_load_half (br_load_half),
    .br_load_tag  (br_load_tag),
    .br_full      (br_full),
    .br_full_half (br_full_half),
    .br_release   (br_release),
    .br_wr_men    (br_wr_men),
    .br_wr_addr   (br_wr_addr),
    .br_wr_data   (br_wr_data),
    .err_valid    (erec_valid),
    .err_ready    (erec_ready),
    .err_data     (erec_data),
    .stray_flag   (stray_flag),
    .framing_flag (framing_flag),
    .skid_full    (skid_full),
    .set_busy     (set_busy),
    .half_busy    (half_busy),
    .idle         (input_idle)
  );

  // Ranging sequencer
  rbd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (group_clk[0]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_ncs         (cfg_ncs),
    .cfg_root        (cfg_root),
    .cfg_scale       (cfg_scale),
    .cfg_factor      (cfg_factor),
    .rng_load        (rng_load),
    .rng_load_set    (rng_load_set),
    .rng_load_tag    (rng_load_tag),
    .rng_full        (rng_full),
    .rng_full_set    (rng_full_set),
    .rng_release     (rng_release),
    .bist_hold       (bist_active),
    .idle            (seq_idle),
    .busy            (seq_busy),
    .buffer_set      (buffer_set),
    .buffer_men      (buffer_men),
    .buffer_wen      (buffer_wen),
    .buffer_addr     (buffer_addr),
    .buffer_din      (buffer_din),
    .buffer_half     (buffer_half),
    .product_active  (product_active),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .root            (root),
    .antenna         (antenna),
    .mode_list       (mode_list),
    .mode_sweep      (mode_sweep),
    .round_base      (round_base),
    .pass_start      (pass_start),
    .collect         (collect),
    .slot            (slot),
    .scale           (scale),
    .power_busy      (power_busy),
    .search_start    (search_start),
    .second_pass     (second_pass),
    .ncs             (ncs),
    .factor          (factor),
    .search_done     (search_done),
    .search_limit    (search_limit),
    .detect_valid    (detect_valid),
    .detect_ready    (detect_ready),
    .detect_code     (detect_code),
    .detect_offset   (detect_offset),
    .detect_value    (detect_value),
    .cancel_active   (cancel_active),
    .slot_start      (slot_start),
    .group_load      (group_load),
    .amplitude_start (amplitude_start),
    .sweep_start     (sweep_start),
    .cancel_busy     (cancel_busy),
    .cancel_take     (cancel_take),
    .list_known      (list_known),
    .list_end        (list_end),
    .group_size      (group_size),
    .write_men       (write_men),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .rrec_valid      (rrec_valid),
    .rrec_ready      (rrec_ready),
    .rrec_data       (rrec_data),
    .status_phase    (status_phase),
    .status_group    (status_group),
    .status_entries  (status_entries),
    .set_full        (set_full),
    .pass_cycles     (pass_cycles),
    .limit_found     (limit_found)
  );

  // Product unit
  rbd_product #(
    .COPIES (COPIES)
  ) u_product (
    .clk        (group_clk[0]),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .active     (product_active),
    .step_valid (step_valid),
    .step_first (step_first),
    .step_last  (step_last),
    .root       (root),
    .set_select (buffer_set),
    .antenna    (antenna),
    .dout_a     ({rng_dout[1], rng_dout[0]}),
    .dout_b     ({rng_dout[3], rng_dout[2]}),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane_last  (lane_last),
    .zc_phase   (zc_phase),
    .tone       (tone),
    .product    (product)
  );

  // Correlator lanes, the first half on group 1 and the rest on group 2
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rbd_lane #(
      .INDEX (l)
    ) u_lane (
      .clk              ((l < FIRST_HALF) ? group_clk[1] : group_clk[2]),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .mode_list        (mode_list),
      .mode_sweep       (mode_sweep),
      .step_valid       (lane_valid),
      .step_first       (lane_first),
      .step_last        (lane_last),
      .round_base       (round_base),
      .zc_phase         (zc_phase),
      .product          (product[28*(l/2) +: 28]),
      .entry_load       (entry_load),
      .entry_lane       (entry_lane),
      .entry_hypothesis (entry_hypothesis),
      .entry_active     (entry_active),
      .amplitude_load   (amplitude_load),
      .amplitude_lane   (amplitude_lane),
      .amplitude        (amplitude),
      .result           (results[48*l +: 48]),
      .rebuilt          (rebuilt[30*l +: 30])
    );
  end

  // Cancellation
  rbd_cancel #(
    .LANES (LANES)
  ) u_cancel (
    .clk               (group_clk[0]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .active            (cancel_active),
    .slot_start        (slot_start),
    .group_load        (group_load),
    .amplitude_start   (amplitude_start),
    .sweep_start       (sweep_start),
    .sweep             (mode_sweep),
    .busy              (cancel_busy),
    .list_known        (list_known),
    .list_end          (list_end),
    .group_size        (group_size),
    .detect_valid      (detect_valid),
    .detect_hypothesis (detect_hypothesis),
    .detect_lower      (detect_lower),
    .detect_upper      (detect_upper),
    .search_done       (search_done),
    .detect_take       (cancel_take),
    .entry_load        (entry_load),
    .entry_lane        (entry_lane),
    .entry_hypothesis  (entry_hypothesis),
    .entry_active      (entry_active),
    .amplitude_load    (amplitude_load),
    .amplitude_lane    (amplitude_lane),
    .amplitude         (amplitude),
    .results           (results),
    .lane_valid        (lane_valid),
    .tone              (tone),
    .rebuilt           (rebuilt),
    .write_men         (write_men),
    .write_addr        (write_addr),
    .write_data        (write_data)
  );

  // Power and profiles
  rbd_power #(
    .LANES (LANES)
  ) u_power (
    .clk          (group_clk[3]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .collect      (collect),
    .slot         (slot),
    .antenna      (antenna),
    .scale        (scale),
    .lane_valid   (lane_valid),
    .lane_last    (lane_last),
    .results      (results),
    .search_men   (search_men),
    .search_slot  (search_slot),
    .search_addr  (search_addr),
    .profile_men  (profile_men),
    .profile_wen  (profile_wen),
    .profile_addr (profile_addr),
    .profile_din  (profile_din),
    .profile_dout (profile_dout),
    .busy         (power_busy)
  );

  // Peak search
  rbd_peak_search u_peak_search (
    .clk               (group_clk[3]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (search_start),
    .slot              (slot),
    .second_pass       (second_pass),
    .list_mode         (mode_list),
    .ncs               (ncs),
    .factor            (factor),
    .done              (search_done),
    .limit             (search_limit),
    .search_men        (search_men),
    .search_slot       (search_slot),
    .search_addr       (search_addr),
    .profile_dout      (profile_dout),
    .detect_valid      (detect_valid),
    .detect_ready      (detect_ready),
    .detect_code       (detect_code),
    .detect_offset     (detect_offset),
    .detect_value      (detect_value),
    .detect_hypothesis (detect_hypothesis),
    .detect_lower      (detect_lower),
    .detect_upper      (detect_upper)
  );

  // Bandwidth request decoder
  rbd_request_decoder u_decoder (
    .clk           (group_clk[3]),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_br_scale  (cfg_br_scale),
    .cfg_br_factor (cfg_br_factor),
    .br_load       (br_load),
    .br_load_half  (br_load_half),
    .br_load_tag   (br_load_tag),
    .br_full       (br_full),
    .br_full_half  (br_full_half),
    .br_release    (br_release),
    .dec_men       (dec_men),
    .dec_addr      (dec_addr),
    .dec_stall     (dec_stall),
    .dec_dout      (dec_dout),
    .brec_valid    (brec_valid),
    .brec_ready    (brec_ready),
    .brec_data     (brec_data),
    .busy          (dec_busy),
    .bist_hold     (bist_active),
    .idle          (dec_idle)
  );

  // Result queue
  rbd_result u_result (
    .clk        (group_clk[3]),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rrec_valid (rrec_valid),
    .rrec_ready (rrec_ready),
    .rrec_data  (rrec_data),
    .brec_valid (brec_valid),
    .brec_ready (brec_ready),
    .brec_data  (brec_data),
    .erec_valid (erec_valid),
    .erec_ready (erec_ready),
    .erec_data  (erec_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .stalled    (queue_stalled)
  );

  // Memory BIST
  assign func_idle = input_idle && seq_idle && dec_idle;
  assign dout_48 = {br_dout[1], br_dout[0], rng_dout[3], rng_dout[2], rng_dout[1], rng_dout[0]};
  assign dout_32 = profile_dout;

  rbd_mbist u_mbist (
    .clk         (group_clk[3]),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_start  (bist_start),
    .func_idle   (func_idle),
    .bist_active (bist_active),
    .bist_run    (bist_run),
    .refused     (bist_refused),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .dout_48     (dout_48),
    .dout_32     (dout_32),
    .bist_status (bist_status)
  );

  // Ranging buffers, index 2 s + m for set s and macro m; the tone input writes the set it fills
  assign buffer_bm = {{24{buffer_half[1]}}, {24{buffer_half[0]}}};
  assign dec_stall = br_wr_men && dec_men;

  for (genvar b = 0; b < 4; b++) begin : g_rng_port
    logic tone_write;

    assign tone_write = rng_wr_men && (rng_wr_set == 1'(b / 2));
    assign rng_men[b] = tone_write || ((buffer_set == 1'(b / 2)) && buffer_men[b % 2]);
    assign rng_wen[b] = tone_write || buffer_wen;
    assign rng_addr[b] = tone_write ? rng_wr_addr : buffer_addr;
    assign rng_din[b] = tone_write ? rng_wr_data[48*(b%2) +: 48] : buffer_din;
    assign rng_bm[b] = tone_write ? 48'hFFFF_FFFF_FFFF : buffer_bm;
  end

  rbd_sram_256x48 #(
    .BM_FOLD   (1'b1)
  ) u_rng_buf_a01 (
    .clk       (group_clk[0]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (rng_men[0]),
    .wen       (rng_wen[0]),
    .ren       (!rng_wen[0]),
    .addr      (rng_addr[0]),
    .din       (rng_din[0]),
    .bm        (rng_bm[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[47:0]),
    .bist_bm   ({48{bist_bm[0]}}),
    .dout      (rng_dout[0])
  );

  rbd_sram_256x48 #(
    .BM_FOLD   (1'b1)
  ) u_rng_buf_a23 (
    .clk       (group_clk[0]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (rng_men[1]),
    .wen       (rng_wen[1]),
    .ren       (!rng_wen[1]),
    .addr      (rng_addr[1]),
    .din       (rng_din[1]),
    .bm        (rng_bm[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[15:8]),
    .bist_din  (bist_din[95:48]),
    .bist_bm   ({48{bist_bm[1]}}),
    .dout      (rng_dout[1])
  );

  rbd_sram_256x48 #(
    .BM_FOLD   (1'b1)
  ) u_rng_buf_b01 (
    .clk       (group_clk[0]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (rng_men[2]),
    .wen       (rng_wen[2]),
    .ren       (!rng_wen[2]),
    .addr      (rng_addr[2]),
    .din       (rng_din[2]),
    .bm        (rng_bm[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr[23:16]),
    .bist_din  (bist_din[143:96]),
    .bist_bm   ({48{bist_bm[2]}}),
    .dout      (rng_dout[2])
  );

  rbd_sram_256x48 #(
    .BM_FOLD   (1'b1)
  ) u_rng_buf_b23 (
    .clk       (group_clk[0]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (rng_men[3]),
    .wen       (rng_wen[3]),
    .ren       (!rng_wen[3]),
    .addr      (rng_addr[3]),
    .din       (rng_din[3]),
    .bm        (rng_bm[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[31:24]),
    .bist_din  (bist_din[191:144]),
    .bist_bm   ({48{bist_bm[3]}}),
    .dout      (rng_dout[3])
  );

  // BR buffers; a tone write wins the port and stalls the decoder's read
  assign dec_dout = {br_dout[1], br_dout[0]};

  rbd_sram_256x48 u_br_buf01 (
    .clk       (group_clk[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (br_wr_men || dec_men),
    .wen       (br_wr_men),
    .ren       (!br_wr_men),
    .addr      (br_wr_men ? br_wr_addr : dec_addr),
    .din       (br_wr_data[47:0]),
    .bm        (48'hFFFF_FFFF_FFFF),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[39:32]),
    .bist_din  (bist_din[239:192]),
    .bist_bm   ({48{bist_bm[4]}}),
    .dout      (br_dout[0])
  );

  rbd_sram_256x48 u_br_buf23 (
    .clk       (group_clk[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (br_wr_men || dec_men),
    .wen       (br_wr_men),
    .ren       (!br_wr_men),
    .addr      (br_wr_men ? br_wr_addr : dec_addr),
    .din       (br_wr_data[95:48]),
    .bm        (48'hFFFF_FFFF_FFFF),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_ren  (bist_ren[5]),
    .bist_addr (bist_addr[47:40]),
    .bist_din  (bist_din[287:240]),
    .bist_bm   ({48{bist_bm[5]}}),
    .dout      (br_dout[1])
  );

  // Delay profiles
  rbd_sram_256x32 u_profile0 (
    .clk       (group_clk[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (profile_men[0]),
    .wen       (profile_wen),
    .ren       (!profile_wen),
    .addr      (profile_addr),
    .din       (profile_din),
    .bm        (32'hFFFF_FFFF),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen[6]),
    .bist_ren  (bist_ren[6]),
    .bist_addr (bist_addr[55:48]),
    .bist_din  (bist_din[319:288]),
    .bist_bm   ({32{bist_bm[6]}}),
    .dout      (profile_dout[31:0])
  );

  rbd_sram_256x32 u_profile1 (
    .clk       (group_clk[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (profile_men[1]),
    .wen       (profile_wen),
    .ren       (!profile_wen),
    .addr      (profile_addr),
    .din       (profile_din),
    .bm        (32'hFFFF_FFFF),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen[7]),
    .bist_ren  (bist_ren[7]),
    .bist_addr (bist_addr[63:56]),
    .bist_din  (bist_din[367:336]),
    .bist_bm   ({32{bist_bm[7]}}),
    .dout      (profile_dout[63:32])
  );

  rbd_sram_256x32 u_profile2 (
    .clk       (group_clk[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (profile_men[2]),
    .wen       (profile_wen),
    .ren       (!profile_wen),
    .addr      (profile_addr),
    .din       (profile_din),
    .bm        (32'hFFFF_FFFF),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen[8]),
    .bist_ren  (bist_ren[8]),
    .bist_addr (bist_addr[71:64]),
    .bist_din  (bist_din[415:384]),
    .bist_bm   ({32{bist_bm[8]}}),
    .dout      (profile_dout[95:64])
  );

  rbd_sram_256x32 u_profile3 (
    .clk       (group_clk[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .men       (profile_men[3]),
    .wen       (profile_wen),
    .ren       (!profile_wen),
    .addr      (profile_addr),
    .din       (profile_din),
    .bm        (32'hFFFF_FFFF),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen[9]),
    .bist_ren  (bist_ren[9]),
    .bist_addr (bist_addr[79:72]),
    .bist_din  (bist_din[463:432]),
    .bist_bm   ({32{bist_bm[9]}}),
    .dout      (profile_dout[127:96])
  );

endmodule
