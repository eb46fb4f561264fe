// Run-time settings of the memory model's pin checks, shared with the testbench
`ifndef RBD_SRAM_RULES_SV
`define RBD_SRAM_RULES_SV

package rbd_sram_rules;

  // Instances of the bench's own macro model, which register at time 0. The kit's
  // models register nothing and check none of these rules.
  int models = 0;

  // Set by the bench while the test_mode port is high: every access enable and
  // A_BIST_EN must then stay low on every macro.
  bit test_mode = 1'b0;

  // Waiver of the A_BIST_EN rule for a core reset in the middle of a March, which clears
  // the BIST run register one cycle after a BIST access. The bench arms it just before
  // that reset, and every macro takes it once, at that edge.
  bit core_reset_in_march = 1'b0;
  int core_reset_in_march_taken = 0;

endpackage

`endif
