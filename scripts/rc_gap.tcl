# Timing gap between the layout flow's parasitics and sign-off's on one routed layout
#
# Times the layout in the functional mode at the grade that the environment gives
# (CORE_PERIOD, CORE_SETUP_UNCERTAINTY), with the slow and the fast corner each loaded in a
# session of its own as sign-off loads them, once for every parasitics set of GAP_SETS
# ("NAME SLOW.spef FAST.spef ..."). It prints the worst setup slack at slow and the worst
# hold slack at fast of each set, and the gap of each against the set named signoff.
#
# GAP_CORNER selects the corner of this session (slow or fast); scripts/rc_gap.py runs one
# session per corner and writes the table.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(GAP_CORNER)
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set lib_corner [dict get $corners $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$lib_corner.lib
set sram_corner [expr {$corner eq "fast" ? "fast_1p32V_m55C" : $lib_corner}]
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF_IN)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]

foreach {name slow fast} $::env(GAP_SETS) {
  set spef [expr {$corner eq "slow" ? $slow : $fast}]
  if {![file exists $spef]} {
    error "rc gap: $spef is missing"
  }
  read_spef $spef
  if {$corner eq "slow"} {
    puts [format "rc gap: %s slow setup %.4f" $name [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  } else {
    puts [format "rc gap: %s fast hold %.4f" $name [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}
