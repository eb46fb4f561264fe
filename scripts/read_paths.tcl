# Read path of each macro, A_CLK to A_DOUT to the data-out register, one mode at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(PATHS_MODE)
set out [open $::env(PATHS_OUT) w]
fconfigure $out -buffersize 1000000

proc record {args} {
  puts $::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

# Layout and the corner's views
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach library $::env(PATHS_LIBERTY) {
  read_liberty $library
}
read_def $::env(PATHS_DEF)

proc load_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
  read_spef $::env(PATHS_SPEF)
  sta::set_path_divider /
}
load_parasitics

# Constraints as the slack check reads them: sourced from the checkout with the tree
# built, every real clock propagated, OCV with recovery, removal and gating checks
set ::clock_tree_built 1
set here [pwd]
cd $::env(PATHS_ROOT)
source $::env(PATHS_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask for arrivals while the SDC is read, and the timer then keeps each
# net's reduced model, so the parasitics are read once more after it.
load_parasitics

proc name {object} {
  return [expr {$object eq "" ? "-" : [get_full_name $object]}]
}

# Worst setup path through each macro's data outputs, with the macro's clock-to-output
# and the delay from A_DOUT to the register
set macros [get_cells -filter "ref_name =~ RM_*" *]
if {[llength $macros] != 10} {
  error "read paths: [llength $macros] macros found, expected 10"
}
foreach macro $macros {
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    error "read paths: no path through the outputs of [get_full_name $macro]"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [name [get_property $path endpoint]]
  set dout_arrival ""
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_full_name [$pin instance]] eq [get_full_name $macro] && [get_property $pin direction] eq "output"} {
      set dout_arrival [get_property $point arrival]
    }
  }
  if {$dout_arrival eq ""} {
    error "read paths: the worst path of [get_full_name $macro] does not pass its outputs"
  }
  set end_arrival [get_property [lindex $points end] arrival]

  # A pin query starts a new search, which frees the path above.
  set clock_arrival [get_property [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"] arrival_max_rise]
  record [get_full_name $macro] [format %.4f $slack] [format %.4f [expr {$dout_arrival - $clock_arrival}]] \
    [format %.4f [expr {$end_arrival - $dout_arrival}]] [format %.4f $clock_arrival] $endpoint
}
close $out
puts "read paths: $mode done"
