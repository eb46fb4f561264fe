# One unit of rbd_top synthesized alone with gatesyn at the slow corner, for counts
# gatesyn tools/synth_unit.tcl OUT UNIT MARGIN THREADS PARAMETERS RTL_FILES..
#
# PARAMETERS is a comma-separated list such as LANES=6,COPIES=3, or - for none.
#
# The unit gets the core clock at the grade's period and setup uncertainty that make
# gives (CORE_PERIOD and CORE_SETUP_UNCERTAINTY), plus MARGIN ns of build margin, as
# tools/synth.tcl adds 2 ns on clk for the whole block. Its inputs arrive 0.5 ns after
# the clock and its outputs are due 2.0 ns before the next one: a unit's ports are
# register outputs and inputs of its neighbours, with a wire across the core between.
# Libraries, cells and register rules are those of tools/synth.tcl.

lassign $argv out unit margin threads parameters
set sources [lrange $argv 5 end]
set_thread_count $threads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_rst_n}

set parameter_options {}
if {$parameters ne "-"} {
    foreach parameter [split $parameters ,] {
        lappend parameter_options -parameter $parameter
    }
}
read_rtl -top $unit {*}$parameter_options {*}$sources
link_design

set placed {}
foreach master {sg13g2_slgcp_1 sg13g2_mux2_2} {
    lappend placed {*}[get_cells -filter "ref_name == $master" *]
}
if {[llength $placed]} {
    set_dont_touch $placed
}

set setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY)
create_clock -name clk -period $::env(CORE_PERIOD) [get_ports clk]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports clk]]
set_input_delay 0.5 -clock clk $data_inputs
set_output_delay 2.0 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.02 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/$unit.v
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
report_checks -path_count 5 > $out/paths.txt

set cells [get_cells *]
set buffers [get_cells -filter "is_buffer == true" *]
set ties [get_cells -filter "ref_name =~ sg13g2_tie*" *]
set report [open $out/counts.txt w]
puts $report "unit $unit"
puts $report "margin_ns $margin"
puts $report "cells [llength $cells]"
puts $report "buffers [llength $buffers]"
puts $report "ties [llength $ties]"
puts $report "registers [llength [all_registers -cells]]"
puts $report "worst_slack_ns [worst_slack -max]"
close $report
