// Start interlock of profile 0 at the top: while the BIST run register is set, the power unit
// and the peak search request no access to profile 0. The units that do not drive these
// requests are cut, so their outputs are free.

module mutant15_interlock (
  input  logic         apb_clk,
  input  logic         rst_n,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic         tone_last,
  input  logic         tone_kind,
  input  logic [7:0]   tone_tag,
  input  logic [95:0]  tone_data,
  input  logic         res_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata
);

  logic clk;

  formal_step_clock u_clock (
    .clk (clk)
  );

  // Functional operation: test mode stays low
  always_comb begin
    assume (!test_mode);
  end

  rbd_top u_top (
    .clk         (clk),
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (),
    .scan_phase  (),
    .tone_valid  (tone_valid),
    .tone_ready  (),
    .tone_first  (tone_first),
    .tone_last   (tone_last),
    .tone_kind   (tone_kind),
    .tone_tag    (tone_tag),
    .tone_data   (tone_data),
    .res_valid   (),
    .res_ready   (res_ready),
    .res_data    (),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );

  always_comb begin
    assert (!(u_top.bist_run && u_top.profile_men[0]));
  end

endmodule
