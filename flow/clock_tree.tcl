# Clock trunk, H-tree and group taps, ahead of the tree builder

set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "clock tree: no net on port $name"
  }
  return [$bterm getNet]
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Placement regions
# The legalizer keeps cells out of a region unless they are its members, and the tree
# builder's buffers join none, so a tree inside the lane strips would be pushed to their
# edges. The regions' cells stand in place by now, so the regions are taken away.
foreach group [[ord::get_db_block] getGroups] {
  if {[$group getRegion] != "NULL"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Points: kept inside the core and off the macros
set ::core [$block getCoreArea]
set ::macro_boxes {}
set macro_margin [dbu 4.0]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
      [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
  }
}

proc clear_point {point} {
  lassign $point x y
  set core $::core
  set inset [dbu 2.0]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Cells go on the row and site grid next to the point; detailed placement settles overlaps.
set first_row [lindex [$block getRows] 0]
set ::site_width [[$first_row getSite] getWidth]
set ::row_height [[$first_row getSite] getHeight]
set ::row_orients [list [$first_row getOrient] [expr {[$first_row getOrient] eq "R0" ? "MX" : "R0"}]]
lassign [$first_row getOrigin] ::row_x0 ::row_y0

proc put_cell {inst point} {
  lassign [clear_point $point] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {$x - $width / 2}]
  set x [expr {$::row_x0 + $::site_width * round(double($x - $::row_x0) / $::site_width)}]
  set row [expr {round(double($y - $::row_y0 - $::row_height / 2) / $::row_height)}]
  set y [expr {$::row_y0 + $::row_height * $row}]
  set orient [lindex $::row_orients [expr {$row % 2}]]
  if {![in_row $x $y $width]} {
    lassign [nearest_row_spot $x $y $width] x y orient
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Rows stop short of the macro halos, which reach beyond the 4 um that clear_point keeps
# off. A cell that the tree holds FIRM must still sit on a row, so a spot off every row
# moves to the nearest site of one.
proc in_row {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

proc nearest_row_spot {x y width} {
  set best {}
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set spot_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set spot_x [expr {[$box xMin] + $::site_width * int(double($spot_x - [$box xMin]) / $::site_width)}]
    set distance [expr {abs($spot_x - $x) + abs([$box yMin] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $spot_x [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

# Points along a polyline, at equal shares of its length
proc path_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a xa ya
    lassign $b xb yb
    set span [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $span && $span > 0} {
      set share [expr {double($distance) / $span}]
      return [list [expr {round($xa + ($xb - $xa) * $share)}] [expr {round($ya + ($yb - $ya) * $share)}]]
    }
    set distance [expr {$distance - $span}]
  }
  return [lindex $points end]
}

# A chain of stages buffers along the path, the last at its end; returns the last net.
set ::trunk_master [$db findMaster sg13g2_buf_8]
set ::trunk_nets {}

proc lay_chain {source points stages prefix} {
  set block [ord::get_db_block]
  set length [path_length $points]
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name "${prefix}_$stage"
    set buffer [odb::dbInst_create $block $::trunk_master "${name}_buffer"]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $output setSigType CLOCK
    put_cell $buffer [point_along $points [expr {$length * $stage / $stages}]]
    lappend ::trunk_nets $output
    set net $output
  }
  return $net
}

proc stages_for {lengths} {
  return [expr {max(1, int(ceil([tcl::mathfunc::max {*}$lengths] / double([dbu $::trunk_step]))))}]
}

# Group gates: the clock gates on the clk port, numbered by their group
set clk_net [port_net clk]
set gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst] && [regexp {\[([0-9]+)\][./]u_gate[./]} [plain_name $inst] -> group]} {
    dict set gates $group $inst
  }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3}} {
  error "clock tree: expected four group gates on clk, found [dict keys $gates]"
}
set ::group_gates $gates

# APB clock mux: the only load of the apb_clk port
set apb_net [port_net apb_clk]
set apb_loads [$apb_net getITerms]
if {[llength $apb_loads] != 1} {
  error "clock tree: apb_clk has [llength $apb_loads] loads, the test clock mux alone expected"
}
set ::apb_mux [[lindex $apb_loads 0] getInst]

# Sinks of each group, through unit clock gates and repeaters; the APB branch stays apart.
proc group_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst == $::apb_mux} {
        continue
      }
      if {[is_clock_gate $inst] || [is_repeater $inst]} {
        lappend nets [output_net $inst]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Taps at the centres of the groups' sinks
set taps {}
dict for {group gate} $gates {
  set sinks [group_sinks [output_net $gate]]
  if {![llength $sinks]} {
    error "clock tree: group $group clocks nothing"
  }
  set sx 0
  set sy 0
  foreach inst $sinks {
    lassign [inst_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set tap [clear_point [list [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]]]
  dict set taps $group $tap
  puts [format "clock tree: group %d, %d sinks, tap at %.1f %.1f um" $group [llength $sinks] \
    [microns [lindex $tap 0]] [microns [lindex $tap 1]]]
}

# Trunk: east along the south band from the corner port, then north to the core centre.
# At the slow corner a trunk stage took about 0.15 ns over 300 um and 0.2 ns over 600 um,
# so the longer stages give the faster trunk.
set ::trunk_step 600.0
set core $::core
set root [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set entry [clear_point [list [$core xMin] [lindex [port_point clk] 1]]]
set trunk_path [list $entry [list [lindex $root 0] [lindex $entry 1]] $root]

foreach iterm [dict values [dict map {group gate} $gates {$gate findITerm CLK}]] {
  $iterm disconnect
}
set root_net [lay_chain $clk_net $trunk_path [stages_for [list [path_length $trunk_path]]] clock_trunk]

# H-tree: two arms from the centre, each to a junction between two taps, and a leg from
# there to each tap. Of the three ways to pair the taps, the one with the shortest longest
# way from the centre to a tap is built.
set best {}
foreach pairs {{{0 1} {2 3}} {{0 2} {1 3}} {{0 3} {1 2}}} {
  set arms {}
  set longest 0
  foreach pair $pairs {
    lassign [dict get $taps [lindex $pair 0]] xa ya
    lassign [dict get $taps [lindex $pair 1]] xb yb
    set junction [list [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]]
    set arm [list $root [list [lindex $junction 0] [lindex $root 1]] $junction]
    lappend arms $pair $junction
    foreach group $pair {
      set tap [dict get $taps $group]
      set leg [list $junction [list [lindex $junction 0] [lindex $tap 1]] $tap]
      set longest [expr {max($longest, [path_length $arm] + [path_length $leg])}]
    }
  }
  if {$best eq "" || $longest < [lindex $best 0]} {
    set best [list $longest $arms]
  }
}
set arms [lindex $best 1]

proc arm_path {junction} {
  return [list $::root [list [lindex $junction 0] [lindex $::root 1]] $junction]
}

proc leg_path {junction tap} {
  return [list $junction [list [lindex $junction 0] [lindex $tap 1]] $tap]
}

set ::root $root
set arm_lengths {}
set leg_lengths {}
foreach {pair junction} $arms {
  lappend arm_lengths [path_length [arm_path $junction]]
  foreach group $pair {
    lappend leg_lengths [path_length [leg_path $junction [dict get $taps $group]]]
  }
}

# Every branch gets the same number of stages, so the four taps see the same cells.
set arm_stages [stages_for $arm_lengths]
set leg_stages [stages_for $leg_lengths]
foreach {pair junction} $arms {
  set arm_net [lay_chain $root_net [arm_path $junction] $arm_stages clock_h_[join $pair {}]]
  foreach group $pair {
    set tap [dict get $taps $group]
    set tap_net [lay_chain $arm_net [leg_path $junction $tap] $leg_stages clock_tap$group]
    set gate [dict get $gates $group]
    [$gate findITerm CLK] connect $tap_net
    put_cell $gate $tap
    # The tree builder may otherwise move a gate: in the first layout of the 150 MHz
    # outline it took group 3's gate 310 um from its tap and its tree 0.3 ns late.
    $gate setPlacementStatus FIRM
  }
}
puts "clock tree: taps paired as [dict keys $arms], arms of $arm_stages stages, legs of $leg_stages"

# APB clock: its own chain from the port along the trunk and group 3's branch to the mux,
# which sits beside group 3's gate so that the APB branch starts where group 3 does.
set tap3 [dict get $taps 3]
put_cell $::apb_mux [list [lindex $tap3 0] [expr {[lindex $tap3 1] + $::row_height}]]
set apb_entry [clear_point [list [$core xMin] [lindex [port_point apb_clk] 1]]]
set apb_path [list $apb_entry [list [lindex $root 0] [lindex $apb_entry 1]] $root \
  [list [lindex $tap3 0] [lindex $root 1]] $tap3]
set apb_input [lindex $apb_loads 0]
$apb_input disconnect
set apb_tap [lay_chain $apb_net $apb_path [stages_for [list [path_length $apb_path]]] clock_apb_trunk]
$apb_input connect $apb_tap

# Trunk wires: double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder works below the taps only. The trunk cells and wires are kept as they
# stand, so that the builder balances every branch below the four gates as one tree.
foreach net $::trunk_nets {
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}

set cts_args [list \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
foreach {name option} {CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_BUF_DISTANCE -distance_between_buffers} {
  if {[info exists ::env($name)]} {
    lappend cts_args $option $::env($name)
  }
}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend cts_args {*}$::env(CTS_TOOL_ARGS)
}
set ::env(CTS_ARGS) $cts_args
