// Correlator lane with its table-index inputs held in 0 to 138, for the lane's equivalence proof
//
// The lane alone takes any 8-bit zc_phase and entry_hypothesis. Outside 0 to 138 its table index
// leaves 0 to 138 as well, where the full table of release 1.0 gives 0 and the folded table gives
// other entries, so the two lanes differ there. In rbd_top neither input ever leaves the range:
// - zc_phase is k(n) of rbd_product, kept mod 139 by its two running adders from a root of 1 to
//   138, which is the only root that rbd_apb_regs accepts (it refuses other values with
//   apb_pslverr). Only a sweep reads it, and by then the product unit has stepped the register
//   through a whole pass, so its value from power-up is gone.
// - entry_hypothesis comes from rbd_cancel, as a peak of rbd_peak_search (address 0 to 138 of a
//   delay profile) or that peak's neighbour, which is taken only inside the peak's window, and
//   every window ends at or below 138. An inactive entry is loaded with the last hypothesis,
//   which is in range too.
// Both inputs are therefore reduced mod 139 here, by one subtraction since 255 - 139 < 139, on
// both sides of the proof alike. The proof says nothing about values of 139 and above.

module rbd_lane_legal
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mode_list,
  input  logic        mode_sweep,
  input  logic        step_valid,
  input  logic        step_first,
  input  logic        step_last,
  input  logic [7:0]  round_base,
  input  logic [7:0]  zc_phase,
  input  logic [27:0] product,
  input  logic        entry_load,
  input  logic [3:0]  entry_lane,
  input  logic [7:0]  entry_hypothesis,
  input  logic        entry_active,
  input  logic        amplitude_load,
  input  logic [3:0]  amplitude_lane,
  input  logic [27:0] amplitude,
  output logic [47:0] result,
  output logic [29:0] rebuilt
);

  logic [7:0] legal_phase;
  logic [7:0] legal_hypothesis;

  // Inputs mod 139
  assign legal_phase = (zc_phase >= 8'd139) ? zc_phase - 8'd139 : zc_phase;
  assign legal_hypothesis = (entry_hypothesis >= 8'd139) ? entry_hypothesis - 8'd139 : entry_hypothesis;

  rbd_lane #(
    .INDEX (INDEX)
  ) u_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .mode_list        (mode_list),
    .mode_sweep       (mode_sweep),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .round_base       (round_base),
    .zc_phase         (legal_phase),
    .product          (product),
    .entry_load       (entry_load),
    .entry_lane       (entry_lane),
    .entry_hypothesis (legal_hypothesis),
    .entry_active     (entry_active),
    .amplitude_load   (amplitude_load),
    .amplitude_lane   (amplitude_lane),
    .amplitude        (amplitude),
    .result           (result),
    .rebuilt          (rebuilt)
  );

endmodule
