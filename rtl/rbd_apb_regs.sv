// APB slave, register file and the crossing between them.
// The slave runs on apb_clk and hands each access to the register file on clk by a
// four-phase request and acknowledge, adding wait states until the acknowledge
// returns. Address, direction and write data are held in the APB half and load
// only on a registered enable that stays low from the request until the core has
// dropped its acknowledge.

module rbd_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_enable,
  output logic [7:0]  cfg_ncs,
  output logic [31:0] cfg_root,
  output logic [4:0]  cfg_scale,
  output logic [7:0]  cfg_factor,
  output logic [4:0]  cfg_br_scale,
  output logic [7:0]  cfg_br_factor,

  input  logic [31:0] status,
  input  logic [4:0]  flag_set,
  input  logic [15:0] pass_cycles,
  output logic        bist_start,
  input  logic [31:0] bist_status,
  input  logic [7:0]  lanes
);

  // Register offsets (word index)
  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_CTRL        = 10'h001;
  localparam logic [9:0] INDEX_STATUS      = 10'h002;
  localparam logic [9:0] INDEX_FLAGS       = 10'h003;
  localparam logic [9:0] INDEX_NCS         = 10'h004;
  localparam logic [9:0] INDEX_ROOT0       = 10'h005;
  localparam logic [9:0] INDEX_ROOT1       = 10'h006;
  localparam logic [9:0] INDEX_ROOT2       = 10'h007;
  localparam logic [9:0] INDEX_ROOT3       = 10'h008;
  localparam logic [9:0] INDEX_SCALE       = 10'h009;
  localparam logic [9:0] INDEX_RNG_FACTOR  = 10'h00A;
  localparam logic [9:0] INDEX_BR_SCALE    = 10'h00B;
  localparam logic [9:0] INDEX_BR_FACTOR   = 10'h00C;
  localparam logic [9:0] INDEX_PASS_CYCLES = 10'h00D;
  localparam logic [9:0] INDEX_BIST_CTRL   = 10'h010;
  localparam logic [9:0] INDEX_BIST_STATUS = 10'h011;

  localparam logic [15:0] ID_CODE       = 16'h5242;
  localparam logic [3:0]  BASE_REVISION = 4'h5;

  // APB half

  logic        core_released;
  logic        core_alive;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic        held_open;
  logic        raise;
  logic        request_next;
  logic        complete;
  logic [11:0] held_address;
  logic        held_write;
  logic [7:0]  held_data;
  logic        held_high;
  logic [31:0] response_data;
  logic        response_error;

  // Core reset seen from the APB side, to refuse new accesses
  // The reset synchronizer catches a core reset of any length, and the second
  // synchronizer keeps its asynchronous assertion out of the slave's state.
  rbd_reset_sync u_core_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (core_released)
  );

  rbd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_alive_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_released),
    .q     (core_alive)
  );

  // Acknowledge into the APB domain
  // It restarts at "high", so after an APB reset the held registers stay frozen
  // until the core has been seen to drop its acknowledge. They reopen at least three
  // apb_clk periods after the reset began, later than the three clk periods in
  // which the core can still act on a request it caught before the reset. An
  // interrupted write is thus carried out whole or not at all, and an APB reset,
  // which only lowers the request, never starts one.
  rbd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // Response qualifier, one stage behind the synchronizer
  // A core reset raises the acknowledge and lowers core_alive at the same moment,
  // and either synchronizer may resolve an edge later than the other. The slave
  // takes the response one edge after the synchronized acknowledge, by when a core
  // reset behind it shows as core_alive low, so a response the core never gave is
  // not used.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acknowledge_seen <= 1'b1;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

  // Slave state
  // A request pending when the core reset is seen ends with PSLVERR and 0, because
  // the core may have acknowledged it by its reset alone.
  assign raise = !request && !complete && apb_psel && apb_penable && core_alive
               && held_open && !acknowledge_synced;
  assign request_next = request ? (core_alive && !acknowledge_seen) : raise;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      complete <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (complete) begin
      complete <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (request) begin
      if (!core_alive) begin
        request <= 1'b0;
        complete <= 1'b1;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
        complete <= 1'b1;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= (held_write || response_error) ? 32'd0 : response_data;
      end
    end else if (apb_psel && apb_penable) begin
      if (!core_alive) begin
        complete <= 1'b1;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (raise) begin
        request <= 1'b1;
      end
    end
  end

  // Load enable of the held access
  // It is a register, cleared by the APB reset, and is high only before an edge at
  // which no request is out and the acknowledge was seen low. A gate of request and
  // acknowledge_synced could pulse while the APB reset clears the one and sets the
  // other, and reload the access under a core that is still executing it.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      held_open <= 1'b0;
    end else begin
      held_open <= !acknowledge_synced && !request_next;
    end
  end

  // Held access, not reset and frozen during a handshake
  always_ff @(posedge apb_clk) begin
    if (held_open) begin
      held_address <= apb_paddr;
      held_write <= apb_pwrite;
      held_data <= apb_pwdata[7:0];
      held_high <= |apb_pwdata[31:8];
    end
  end

  // Core half

  logic        request_synced;
  logic [3:0]  holdoff_count;
  logic        holdoff_done;
  logic        execute;
  logic [9:0]  index;
  logic        aligned;
  logic        mapped;
  logic        value_error;
  logic [31:0] read_value;
  logic        write_strobe;
  logic [3:0]  metal_revision;

  logic        enable_q;
  logic [7:0]  ncs_q;
  logic [7:0]  root_q [4];
  logic [4:0]  scale_q;
  logic [7:0]  factor_q;
  logic [4:0]  br_scale_q;
  logic [7:0]  br_factor_q;
  logic [4:0]  flags_q;

  // Request into the core domain
  rbd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Hold-off after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= 4'd0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 4'd1;
    end
  end

  assign holdoff_done = &holdoff_count;

  // Handshake
  // A core reset raises the acknowledge, and the APB half answers a request that is
  // pending then with PSLVERR. The core drops it, and so arms, only once the
  // hold-off has passed and the request has been seen low. A request that straddles
  // the reset is therefore never executed, and a core reset never starts a write.
  // The 16-cycle hold-off (114 ns) outlasts the APB side's view of the old
  // acknowledge (three apb_clk periods), so a request launched on that stale view
  // is answered with the reset's error and not executed.
  assign execute = request_synced & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b1;
    end else if (execute) begin
      acknowledge <= 1'b1;
    end else if (!request_synced && holdoff_done) begin
      acknowledge <= 1'b0;
    end
  end

  // Metal revision
  // Synthesis keeps each bit's tie cell and reads its net, so a metal fix that
  // moves the net to the other tie value changes the ID register.
  for (genvar index = 0; index < 4; index++) begin : g_metal_rev
    rbd_metal_rev_bit u_bit (
      .value (metal_revision[index])
    );
  end

  // Address decode and read mux
  assign index = held_address[11:2];
  assign aligned = held_address[1:0] == 2'b00;

  always_comb begin
    mapped = aligned;
    read_value = 32'd0;
    case (index)
      INDEX_ID:          read_value = {ID_CODE, BASE_REVISION, metal_revision, lanes};
      INDEX_CTRL:        read_value = {31'd0, enable_q};
      INDEX_STATUS:      read_value = status;
      INDEX_FLAGS:       read_value = {27'd0, flags_q};
      INDEX_NCS:         read_value = {24'd0, ncs_q};
      INDEX_ROOT0:       read_value = {24'd0, root_q[0]};
      INDEX_ROOT1:       read_value = {24'd0, root_q[1]};
      INDEX_ROOT2:       read_value = {24'd0, root_q[2]};
      INDEX_ROOT3:       read_value = {24'd0, root_q[3]};
      INDEX_SCALE:       read_value = {27'd0, scale_q};
      INDEX_RNG_FACTOR:  read_value = {24'd0, factor_q};
      INDEX_BR_SCALE:    read_value = {27'd0, br_scale_q};
      INDEX_BR_FACTOR:   read_value = {24'd0, br_factor_q};
      INDEX_PASS_CYCLES: read_value = {16'd0, pass_cycles};
      INDEX_BIST_CTRL:   read_value = 32'd0;
      INDEX_BIST_STATUS: read_value = bist_status;
      default:           mapped = 1'b0;
    endcase
    if (!mapped) begin
      read_value = 32'd0;
    end
  end

  // Field ranges, where a bit set beyond a field is out of range too
  always_comb begin
    value_error = 1'b0;
    if (held_write) begin
      case (index)
        INDEX_CTRL:       value_error = held_high || (held_data[7:1] != 7'd0);
        INDEX_FLAGS:      value_error = held_high || (held_data[7:5] != 3'd0);
        INDEX_NCS:        value_error = held_high || (held_data < 8'd7) || (held_data > 8'd139);
        INDEX_ROOT0:      value_error = held_high || (held_data < 8'd1) || (held_data > 8'd138);
        INDEX_ROOT1:      value_error = held_high || (held_data < 8'd1) || (held_data > 8'd138);
        INDEX_ROOT2:      value_error = held_high || (held_data < 8'd1) || (held_data > 8'd138);
        INDEX_ROOT3:      value_error = held_high || (held_data < 8'd1) || (held_data > 8'd138);
        INDEX_SCALE:      value_error = held_high || (held_data[7:5] != 3'd0);
        INDEX_RNG_FACTOR: value_error = held_high;
        INDEX_BR_SCALE:   value_error = held_high || (held_data[7:5] != 3'd0);
        INDEX_BR_FACTOR:  value_error = held_high;
        INDEX_BIST_CTRL:  value_error = held_high || (held_data[7:1] != 7'd0);
        default:          value_error = 1'b0;
      endcase
    end
  end

  assign write_strobe = execute & held_write & mapped & ~value_error;

  // Response
  // Not reset, so a core reset can't change it while the APB half samples it. An
  // access that the core did not execute before its reset is answered by the APB
  // half with PSLVERR, which never reads these registers.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_error <= ~mapped | value_error;
      response_data <= read_value;
    end
  end

  // Register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      ncs_q <= 8'd13;
      root_q[0] <= 8'd1;
      root_q[1] <= 8'd2;
      root_q[2] <= 8'd3;
      root_q[3] <= 8'd4;
      scale_q <= 5'd16;
      factor_q <= 8'h40;
      br_scale_q <= 5'd8;
      br_factor_q <= 8'h30;
    end else if (write_strobe) begin
      case (index)
        INDEX_CTRL:       enable_q <= held_data[0];
        INDEX_NCS:        ncs_q <= held_data[7:0];
        INDEX_ROOT0:      root_q[0] <= held_data[7:0];
        INDEX_ROOT1:      root_q[1] <= held_data[7:0];
        INDEX_ROOT2:      root_q[2] <= held_data[7:0];
        INDEX_ROOT3:      root_q[3] <= held_data[7:0];
        INDEX_SCALE:      scale_q <= held_data[4:0];
        INDEX_RNG_FACTOR: factor_q <= held_data[7:0];
        INDEX_BR_SCALE:   br_scale_q <= held_data[4:0];
        INDEX_BR_FACTOR:  br_factor_q <= held_data[7:0];
        default: ;
      endcase
    end
  end

  // Flags, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= 5'd0;
    end else if (write_strobe && (index == INDEX_FLAGS)) begin
      flags_q <= (flags_q & ~held_data[4:0]) | flag_set;
    end else begin
      flags_q <= flags_q | flag_set;
    end
  end

  // BIST start pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_strobe && (index == INDEX_BIST_CTRL) && held_data[0];
    end
  end

  // Configuration outputs
  assign cfg_enable = enable_q;
  assign cfg_ncs = ncs_q;
  assign cfg_root = {root_q[3], root_q[2], root_q[1], root_q[0]};
  assign cfg_scale = scale_q;
  assign cfg_factor = factor_q;
  assign cfg_br_scale = br_scale_q;
  assign cfg_br_factor = br_factor_q;

endmodule
