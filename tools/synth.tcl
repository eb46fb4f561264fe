# Synthesis of rbd_top with gatesyn at the slow corner
# gatesyn tools/synth.tcl OUT LANES THREADS RTL_FILES..

lassign $argv out lanes threads
set sources [lrange $argv 3 end]
set_thread_count $threads

# Libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Technology and cell LEF, so that wires come from the layers and not from a wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells
# Scan flops are swapped in by the layout flow, and clock gates come only from the
# wrappers, whose test pin the RTL ties to scan_en.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Registers
# Every register of the RTL keeps its own flop under its own name and polarity, so
# the product copies stay apart and the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_rst_n}

# Design
read_rtl -top rbd_top -parameter LANES=$lanes {*}$sources
link_design

# Kit cells that the wrappers place stay as they are, also a gate held open. The
# metal revision's tie cells stay too, and their readers take the net, not the constant.
set placed {}
foreach master {sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_tielo sg13g2_tiehi} {
    lappend placed {*}[get_cells -filter "ref_name == $master" *]
}
set_dont_touch $placed

# The functional constraints at the grade that make gives (CORE_PERIOD and
# CORE_SETUP_UNCERTAINTY in the environment; the layout is built against 150 MHz)
read_sdc -read_dir /opt/signoff constraints/func.sdc
set setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY)

# Build margin
# gatesyn turns any spare time into area, so a netlist built at the real period
# arrives at placement with nothing left for wires. It builds against 2 ns more
# setup uncertainty on clk and reports at the grade's own uncertainty. More than
# that makes the SRAM read paths miss the build clock by over 15%, and the tool
# then relaxes the whole clock (FLOW-042).
set build_margin 2.0
set_clock_uncertainty -setup [expr {$setup_uncertainty + $build_margin}] [get_clocks clk]

# Margin by unit
# The product and cancel units hold the block's worst setup paths and keep the full
# margin, as do the power unit and peak search, whose east-side paths to the profile
# macros lost over 1 ns from placement to the trial global route. The lanes and the
# units with a nanosecond or more of placed slack build at the specification's own
# uncertainty. With the lanes' products summed in one tree at E5, the full margin cost
# them about 470 cells a lane. Steps of 1, 0.5 and 0 ns kept at least 0.57 ns of placed
# slack in the lanes, and 0.5 and 0 ns both met sign-off's setup after routing (run
# record r06). Paths take the margin of the unit that they end in.
set reduced_margin [expr {[info exists ::env(REDUCED_MARGIN)] ? $::env(REDUCED_MARGIN) : 0.0}]
set reduced_units {g_lane u_decoder u_sequencer u_tone_input u_result u_regs u_mbist}
set reduced_registers {}
foreach register [get_cells -filter "ref_name == register" *] {
    set unit [lindex [split [get_full_name $register] .] 0]
    if {[lsearch -exact $reduced_units [regsub {\[\d+\]$} $unit {}]] >= 0} {
        lappend reduced_registers $register
    }
}
set_path_margin -setup [expr {$reduced_margin - $build_margin}] -to $reduced_registers

# Build
# The cell count hangs on the order in which gatesyn meets the gates, by about 0.3%
# here, and any change of the RTL draws it anew. The four metal revision bits drew
# 47,541 cells (41 over the 47,500 target) at one try and 47,506 at four, so the best
# of eight builds by gatesyn's own estimate stands (47,435, about 50 s).
file delete -force $out/stages
synthesize -tries 8 -stages $out/stages
write_netlist $out/rbd_top.v
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt

set cells [get_cells *]
set buffers [get_cells -filter "is_buffer == true" *]
set ties [get_cells -filter "ref_name =~ sg13g2_tie*" *]
set macro_cells [get_cells -filter "is_macro == true" *]
set report [open $out/counts.txt w]
puts $report "lanes $lanes"
puts $report "cells [llength $cells]"
puts $report "buffers [llength $buffers]"
puts $report "ties [llength $ties]"
puts $report "macros [llength $macro_cells]"
puts $report "logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
puts $report "registers [expr {[llength [all_registers -cells]] - [llength $macro_cells]}]"
puts $report "worst_slack_ns [worst_slack -max]"
close $report
