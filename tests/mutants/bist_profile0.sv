// Profile 0 takes no functional access while BIST owns the macros

module rbd_bist_profile0 (
  input logic       rst_n,
  input logic       bist_run,
  input logic [3:0] profile_men
);

  // Start from the reset
  (* gclk *) logic global_clock;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (bist_run) begin
      assert (profile_men[0] == 1'b0);
    end
  end

endmodule

bind rbd_top rbd_bist_profile0 u_bist_profile0 (
  .rst_n       (rst_n),
  .bist_run    (bist_run),
  .profile_men (profile_men)
);
