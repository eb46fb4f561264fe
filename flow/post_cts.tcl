# After the tree: APB branch at group 3's root and in step with it, macros early, port
# budgets, repair

set block [ord::get_db_block]

proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver == "NULL" ? "NULL" : [$driver getInst]}]
}

# The tree builder may take the test clock mux for a sink of group 3's tree. It belongs at
# the group gate's own output, so that the APB registers shift with group 3 and not one
# tree later.
set group3_root [output_net [dict get $::group_gates 3]]
set mux_input [$::apb_mux findITerm A1]
if {[$mux_input getNet] != $group3_root} {
  $mux_input disconnect
  $mux_input connect $group3_root
  puts "post cts: test clock mux moved to the root of group 3"
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# APB branch in shift
# Behind the mux, the APB registers have a short tree of their own, so from group 3's
# root they are clocked about 0.5 ns ahead of the group's other registers, which leaves
# the group next to its skew limit. Buffers between the root and the mux's test input,
# beside the mux, bring the APB registers' mean arrival to the group's. The mux stays
# beside the gate, and func, which clocks the APB registers through the other input, is
# not touched.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [is_clock_gate $inst]} {
      set sinks [concat $sinks [tree_sinks [output_net $inst]]]
    } elseif {$inst != $::apb_mux && ![$inst isBlock]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set times [lmap name $pins {get_property [get_pins $name] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set mux_select [get_pins -of_objects [get_cells [$::apb_mux getName]] -filter "name == S"]
set_case_analysis 1 $mux_select
set group3_sinks [tree_sinks $group3_root]
set apb_sinks [tree_sinks [output_net $::apb_mux]]
set group3_mean [mean_arrival $group3_sinks]
set apb_mean [mean_arrival $apb_sinks]
puts [format "post cts: group 3 mean %.3f ns over %d pins, APB registers %.3f ns over %d pins" \
  $group3_mean [llength $group3_sinks] $apb_mean [llength $apb_sinks]]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set mux_point [inst_centre $::apb_mux]
set feed $group3_root
for {set count 1} {$count <= 12 && $apb_mean < $group3_mean - 0.05} {incr count} {
  set name "clock_apb_shift_$count"
  set buffer [odb::dbInst_create $block $delay_master "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $output
  put_cell $buffer [list [lindex $mux_point 0] [expr {[lindex $mux_point 1] + $count * $::row_height}]]
  $mux_input disconnect
  $mux_input connect $output
  set feed $output
  estimate_parasitics -placement
  set apb_mean [mean_arrival $apb_sinks]
  puts [format "post cts: %d buffers ahead of the test clock mux, APB registers at %.3f ns" $count $apb_mean]
}
unset_case_analysis $mux_select

# Macros early
# The SRAM inputs need about 1 ns of hold, so each macro gets a buffer of its own, fed from
# the level of its own tree that brings the pins nearest to 0.3 ns ahead of the registers'
# mean. Only levels of the same polarity count, since the tree may be built of inverters,
# and none that slows the edge at the macro beyond 0.2 ns at the slow corner. A group
# gate's own net is never one: a long wire there would slow the whole group. The tree
# builder may reach a macro's leaf through a level several hundred microns away, so the
# buffer stands beside the clock pins when the level's driver is near, and halfway to that
# driver when it is farther than 200 um, which splits the wire between the level's net and
# the buffer's own. The climb ends 900 um from the macro.
# A level driven by a cell of drive 1 or 2 is never a feed: three macro buffers on such a
# level once slowed every register below it by up to 1.1 ns.
proc macro_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
}

proc macro_slew {inst} {
  return [get_property [get_pins "[$inst getName]/A_CLK"] slew_max_rise]
}

proc same_polarity_ancestors {net} {
  set found {}
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![is_repeater $driver]} {
      return $found
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    set upstream [driver_of $net]
    if {$upstream == "NULL" || ![is_repeater $upstream]} {
      return $found
    }
    if {$inversions % 2 == 0} {
      lappend found $net
    }
  }
}

proc feed_buffer {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
}

set macro_lead 0.3
set ::macro_slew_limit 0.2
set register_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![string match RM_* [get_property [$pin instance] ref_name]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set ::macro_target [expr {$register_mean - $macro_lead}]
set ::macro_buffer_masters [lmap name {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {[ord::get_db] findMaster $name}]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}

# Each macro's options: its own leaf, and each level above it within 900 um, with the
# buffer beside the pins or halfway, and of four strengths, which move the edge by a few
# tens of picoseconds.
proc macro_options {leaf pin_point} {
  lassign $pin_point pin_x pin_y
  set beside [list $pin_x [expr {$pin_y - $::row_height}]]
  set options {}
  foreach master $::macro_buffer_masters {
    lappend options [list $leaf $beside $master]
  }
  foreach net [same_polarity_ancestors $leaf] {
    if {[regexp {_[12]$} [[[driver_of $net] getMaster] getName]]} {
      continue
    }
    lassign [inst_centre [driver_of $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance > [dbu 900.0]} {
      break
    }
    set point $beside
    if {$distance > [dbu 200.0]} {
      set point [list [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]]
    }
    foreach master $::macro_buffer_masters {
      lappend options [list $net $point $master]
    }
  }
  return $options
}

proc apply_option {buffer option} {
  lassign $option net point master
  if {[$buffer getMaster] != $master} {
    $buffer swapMaster $master
  }
  put_cell $buffer $point
  feed_buffer $buffer $net
}

# The option whose arrival comes nearest the target, with the edge within the slew limit.
# Up to four delay buffers beside the pins can later move an early edge by about 0.4 ns, so an
# early option counts by what is left after them, and the least early of those wins. Such
# an option's edge reaches a delay buffer and not the pins, so it may be slower.
set ::macro_pad_reach 0.4
set ::padded_slew_limit 0.3
proc choose_option {inst buffer options} {
  set best {}
  set best_error {}
  foreach option $options {
    apply_option $buffer $option
    set arrival [macro_arrival $inst]
    set slew [macro_slew $inst]
    set early [expr {$::macro_target - $arrival}]
    if {$early > 0} {
      set error [expr {max(0.0, $early - $::macro_pad_reach) + 0.01 * $early}]
    } else {
      set error [expr {-$early}]
    }
    lassign $option net point master
    puts [format "post cts:   %s by %s from %s at (%.0f, %.0f): %.3f ns, slew %.3f ns" [plain_name $inst] \
      [$master getName] [$net getName] {*}[lmap value $point {microns $value}] $arrival $slew]
    set slew_limit [expr {$early > 0.05 ? $::padded_slew_limit : $::macro_slew_limit}]
    if {$slew <= $slew_limit && ($best eq "" || $error < $best_error)} {
      set best $option
      set best_error $error
    }
  }
  if {$best eq ""} {
    set best [lindex $options 0]
  }
  apply_option $buffer $best
  return $best
}

# Every macro gets its buffer on its leaf first, then chooses. A macro's buffer loads the
# level it hangs from and so moves the macros hung below that level before it, so the
# choice is made twice over all macros.
set macro_state {}
foreach inst $macros {
  set clock_pins [lmap name {A_CLK A_BIST_CLK} {$inst findITerm $name}]
  set leaf [[lindex $clock_pins 0] getNet]
  set pin_box [[lindex $clock_pins 0] getBBox]
  set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]
  set name "clock_[regsub -all {[^A-Za-z0-9_]} [plain_name $inst] _]"
  set buffer [odb::dbInst_create $block [lindex $::macro_buffer_masters 0] "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  [$buffer findITerm A] connect $leaf
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $output
  }
  put_cell $buffer [list [lindex $pin_point 0] [expr {[lindex $pin_point 1] - $::row_height}]]
  dict set macro_state $inst [list $buffer $output $leaf $clock_pins [macro_options $leaf $pin_point]]
}
estimate_parasitics -placement
foreach round {1 2} {
  foreach inst $macros {
    lassign [dict get $macro_state $inst] buffer output leaf clock_pins options
    lassign [choose_option $inst $buffer $options] net point master
    puts [format "post cts: round %d, %s clock at %.3f ns by %s from %s (%d options), register mean %.3f ns" \
      $round [plain_name $inst] [macro_arrival $inst] [$master getName] [$net getName] [llength $options] $register_mean]
  }
}

# A macro left on its own leaf loses the buffer, and a leaf that feeds nothing goes.
foreach inst $macros {
  lassign [dict get $macro_state $inst] buffer output leaf clock_pins options
  set source [[$buffer findITerm A] getNet]
  if {$source == $leaf} {
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $leaf
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  } elseif {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy [driver_of $leaf]
    odb::dbNet_destroy $leaf
  }
}

# Tree buffers whose only load was a removed leaf
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set net [output_net $inst]
    if {[is_repeater $inst] && $net != "NULL" && [$net getSigType] eq "CLOCK" \
      && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
estimate_parasitics -placement

# Delay buffers beside the pins, one at a time and up to four, while the edge is more than
# 50 ps early. With three, u_profile3 once stayed 0.46 ns ahead of the register mean.
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach inst $macros {
  lassign [dict get $macro_state $inst] buffer output leaf clock_pins options
  set pin_box [[lindex $clock_pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set name "clock_[regsub -all {[^A-Za-z0-9_]} [plain_name $inst] _]"
  for {set count 1} {$count <= 4 && [macro_arrival $inst] < $::macro_target - 0.05} {incr count} {
    set feed [[lindex $clock_pins 0] getNet]
    set pad [odb::dbInst_create $block $pad_master "${name}_delay_${count}_buffer"]
    set pad_net [odb::dbNet_create $block "${name}_delay_${count}"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $pad_net
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $pad_net
    }
    put_cell $pad [list $pin_x [expr {[$pin_box yMin] - ($count + 1) * $::row_height}]]
    estimate_parasitics -placement
  }
  puts [format "post cts: %s clock at %.3f ns, %d delay buffers, register mean %.3f ns" \
    [plain_name $inst] [macro_arrival $inst] [expr {$count - 1}] $register_mean]
}
estimate_parasitics -placement

# The group gates and the test clock mux stay where the tree put them. Repair moved
# group 3's gate 330 um off its tap once, which parted the group's root from the mux.
set held_cells [concat [dict values $::group_gates] [list $::apb_mux]]
foreach inst $held_cells {
  $inst setPlacementStatus FIRM
}
repair_timing_helper
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
