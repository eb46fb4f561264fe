// Peak search with a free environment for the property checker

module peak_search_formal (
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   slot,
  input  logic         second_pass,
  input  logic         list_mode,
  input  logic [7:0]   ncs,
  input  logic [7:0]   factor,
  input  logic [127:0] profile_dout,
  input  logic         detect_ready
);

  // One clock edge every two solver steps
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

`ifdef FROM_RESET
  // The unit powers up in reset, and rst_n is free from then on
  logic first = 1'b1;

  always_ff @(posedge step) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end
`endif

  // The scan enable is held low, since in shift the unit's registers hold chain data.
  rbd_peak_search u_peak_search (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .slot              (slot),
    .second_pass       (second_pass),
    .list_mode         (list_mode),
    .ncs               (ncs),
    .factor            (factor),
    .done              (),
    .limit             (),
    .search_men        (),
    .search_slot       (),
    .search_addr       (),
    .profile_dout      (profile_dout),
    .detect_valid      (),
    .detect_ready      (detect_ready),
    .detect_code       (),
    .detect_offset     (),
    .detect_value      (),
    .detect_hypothesis (),
    .detect_lower      (),
    .detect_upper      ()
  );

endmodule
