# Load test of the hand-off views at one corner, as a chip flow reads them
#
# VIEWS holds rbd_top.lef, rbd_top_CORNER.lib and the chip SDC VIEWS_SDC of that corner,
# whose clk must have the period VIEWS_CLK_PERIOD; WORK_DIR gets the placeholder top and
# the reports.

set corner $::env(VIEWS_CORNER)
set sdc_name [file rootname $::env(VIEWS_SDC)]
set views $::env(VIEWS)
set work $::env(WORK_DIR)
file mkdir $work
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

set problems 0
proc problem {text} {
  incr ::problems
  puts "views check: FAIL $text"
}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/rbd_top.lef
read_liberty [dict get $libraries $corner]
read_liberty $views/rbd_top_$corner.lib

# LEF and Liberty pins
set master [[ord::get_db] findMaster rbd_top]
if {$master eq "NULL"} {
  error "views check: the LEF has no macro rbd_top"
}
set lef_pins {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend lef_pins [$mterm getName]
  dict set directions [$mterm getName] [string tolower [$mterm getIoType]]
}
set cell [get_lib_cells rbd_top_$corner/rbd_top]
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {![regexp {\[} $name] && [llength [get_lib_pins -quiet rbd_top_$corner/rbd_top/$name\[*\]]]} {
    continue
  }
  lappend lib_pins $name
}
set only_lef [lsort [lmap pin $lef_pins {if {$pin in $lib_pins} continue; set pin}]]
set only_lib [lsort [lmap pin $lib_pins {if {$pin in $lef_pins} continue; set pin}]]
if {[llength $only_lef] || [llength $only_lib]} {
  problem "pins only in the LEF: $only_lef; only in the Liberty: $only_lib"
}
puts "views check: [llength $lef_pins] signal pins in the LEF, [llength $lib_pins] in the Liberty"

# Placeholder top
# One instance of the block, every signal pin on a top port of the same name.
set buses {}
foreach pin $lef_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $pin {}
  }
}
set ports {}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set bits [dict get $buses $base]
  set direction [dict get $directions [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend ports $base
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set top $work/chip_top.v
set channel [open $top w]
puts $channel "module chip_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  rbd_top u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $top
link_design chip_top

# Every top port must reach a pin of the block.
set block [[ord::get_db_block] findInst u_block]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set reached [expr {$net ne "NULL" && [llength [$net getITerms]] == 1}]
  if {!$reached} {
    problem "top port [$bterm getName] reaches no pin of the block"
  }
}

# Timing
# The chip-flow SDC applies to the top's ports as it stands, since they carry the block's
# pin names. Its commands on objects inside the block have nothing to act on in a timing
# model and are left out.
set sdc_in $views/$::env(VIEWS_SDC)
set sdc_out $work/chip_top_$sdc_name.sdc
set channel [open $sdc_in]
set lines [split [read $channel] \n]
close $channel
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {get_pins|get_cells} $line] && ![string match "#*" [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set channel [open $sdc_out w]
puts $channel [join $kept \n]
close $channel
puts "views check: [file tail $sdc_in] read with $dropped commands on inner objects left out"
read_sdc $sdc_out
set_propagated_clock [all_clocks]

# Grade
# The file must time clk at its own grade's period, so that the two grades' files
# can't be taken for each other.
set clk [sta::find_clock clk]
if {$clk eq "NULL"} {
  problem "[file tail $sdc_in] creates no clock clk"
} else {
  set period [sta::time_sta_ui [$clk period]]
  puts [format "views check: %s times clk at %.3f ns" [file tail $sdc_in] $period]
  if {abs($period - $::env(VIEWS_CLK_PERIOD)) > 0.0005} {
    problem [format "%s times clk at %.3f ns, its grade at %s ns" [file tail $sdc_in] $period $::env(VIEWS_CLK_PERIOD)]
  }
}

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
set unconstrained [regexp -all -line {^\s+\S} $unconstrained]
if {$unconstrained} {
  problem "$unconstrained unconstrained endpoints"
}
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set figure [sta::time_sta_ui $worst]
  puts [format "views check: %s %s worst slack %.3f ns" $sdc_name [expr {$side eq "max" ? "setup" : "hold"}] $figure]
  if {$figure < 0} {
    problem "negative [expr {$side eq "max" ? "setup" : "hold"}] slack with $sdc_name"
  }
}
report_checks -path_delay max -group_path_count 5 > $work/setup_$sdc_name.rpt
report_checks -path_delay min -group_path_count 5 > $work/hold_$sdc_name.rpt

# Placement
# An empty die with a margin round the block, which is placed as a fixed macro.
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 100
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] -site CoreSite
make_tracks
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set box [$block getBBox]
set die [[ord::get_db_block] getDieArea]
if {![$block isPlaced]} {
  problem "the block is not placed ([$block getPlacementStatus])"
}
if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
  problem "the block lies outside the die"
}
puts [format "views check: u_block placed at (%.2f, %.2f) to (%.2f, %.2f) um, status %s" \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$block getPlacementStatus]]

if {$problems} {
  puts "views check: $sdc_name failed with $problems problems"
  exit 1
}
puts "views check: $sdc_name passed"
