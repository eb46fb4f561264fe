{
  "top": "rbd_top",
  "files": [
    "rtl/rbd_twiddle_pkg.sv",
    "rtl/rbd_sync.sv",
    "rtl/rbd_reset_sync.sv",
    "rtl/rbd_clock_gate.sv",
    "rtl/rbd_clock_mux.sv",
    "rtl/rbd_test_clock.sv",
    "rtl/rbd_sram_256x48.sv",
    "rtl/rbd_sram_256x32.sv",
    "rtl/rbd_metal_rev_bit.sv",
    "rtl/rbd_apb_regs.sv",
    "rtl/rbd_tone_input.sv",
    "rtl/rbd_product.sv",
    "rtl/rbd_lane.sv",
    "rtl/rbd_cancel.sv",
    "rtl/rbd_power.sv",
    "rtl/rbd_peak_search.sv",
    "rtl/rbd_sequencer.sv",
    "rtl/rbd_request_decoder.sv",
    "rtl/rbd_result.sv",
    "rtl/rbd_mbist_collar.sv",
    "rtl/rbd_mbist.sv",
    "rtl/rbd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbd_tb",
    "files": [
      "tb/rbd_sram_rules.sv",
      "tb/rbd_tb_protocol.sv",
      "tb/rbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.beats.hex",
      "tests/cases/workload.regs.hex",
      "tests/cases/workload_2.regs.hex",
      "tests/cases/workload.records.hex",
      "tests/cases/workload.lanes6.records.hex",
      "tests/cases/workload.lanes7.records.hex",
      "tests/cases/workload.lanes9.records.hex",
      "tests/cases/r3_ten.beats.hex",
      "tests/cases/r3_ten.regs.hex",
      "tests/cases/r3_ten.records.hex",
      "tests/cases/r3_ten.lanes6.records.hex",
      "tests/cases/r3_ten.lanes7.records.hex",
      "tests/cases/r3_ten.lanes9.records.hex",
      "tests/cases/r3_ten.lanes10.records.hex",
      "tests/cases/r1_single.beats.hex",
      "tests/cases/r1_single.regs.hex",
      "tests/cases/r1_single.records.hex",
      "tests/cases/br_pair.beats.hex",
      "tests/cases/br_pair.regs.hex",
      "tests/cases/br_pair.records.hex",
      "tests/cases/br_threshold.beats.hex",
      "tests/cases/br_threshold.regs.hex",
      "tests/cases/br_threshold.records.hex",
      "tests/cases/br_single.beats.hex",
      "tests/cases/br_single.regs.hex",
      "tests/cases/br_single.records.hex",
      "tests/cases/framing.beats.hex",
      "tests/cases/framing.regs.hex",
      "tests/cases/framing.records.hex",
      "tests/cases/r2_set_b.beats.hex",
      "tests/cases/r2_set_b.regs.hex",
      "tests/cases/r2_set_b_2.regs.hex",
      "tests/cases/r2_set_b.records.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=apb",
      "+test=br_pair",
      "+test=limit",
      "+test=one_code",
      "+test=bist",
      "+test=backpressure",
      "+test=malformed",
      "+test=bist_fault +sram_fault=u_profile2 +sram_fault_address=195 +sram_fault_bit=31 +sram_fault_value=0",
      "+test=bist_late",
      "+test=queue_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
