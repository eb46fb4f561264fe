# Placement figures: area, utilization, slow-corner slack and global-route congestion
# The constraints default to the flow's own; REPORT_SDC names another mode's file.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
  read_sdc $::env(REPORT_SDC)
} else {
  read_sdc $::env(RESULTS_DIR)/3_place.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, %.2f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_design_area

# slack at the slow corner on placement parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst setup slack into each unit's registers
proc report_unit_slack {} {
  set registers [all_registers -cells]
  foreach unit {g_lane u_product u_cancel u_power u_peak_search u_decoder u_sequencer u_tone_input u_result u_regs u_mbist} {
    set cells {}
    foreach cell $registers {
      if {[string match "${unit}*" [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
    set pins [get_pins -of_objects $cells -filter "direction == input"]
    set data_pins {}
    foreach pin $pins {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend data_pins $pin
      }
    }
    set paths [find_timing_paths -to $data_pins -path_delay max]
    puts [format "unit slack %-14s %8.3f  %s" $unit [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}
report_unit_slack

# global route as an estimate of overflow
source $::env(FASTROUTE_TCL)
global_route -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 1 -digits 3
report_unit_slack
write_guides $::env(RESULTS_DIR)/3_place.guide
