# Scan chains: four groups of equal size by placement region, four chains a group

set block [ord::get_db_block]
set db [ord::get_db]
set ::group_count 4
set chains_per_group 4
set ::scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set clock_gate_master sg13g2_slgcp_1
set port_buffer_master [$db findMaster sg13g2_buf_4]
set tree_buffer_master [$db findMaster sg13g2_buf_4]
set ::tree_fanout 8
set band_height [ord::microns_to_dbu 15.12]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_scan_flop {inst} {
  return [expr {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0}]
}

# group clocks: the four gates of the test clock unit, by the index in their names
set group_nets [lrepeat $::group_count NULL]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[[$inst getMaster] getName] ne $clock_gate_master || ![regexp {^u_test_clock[./]} $name]} {
    continue
  }
  set numbers [regexp -all -inline {[0-9]+} [string range $name 12 end]]
  set group [lindex $numbers end]
  if {$group eq "" || $group >= $::group_count || [lindex $group_nets $group] ne "NULL"} {
    error "scan stitch: cannot tell the group of clock gate $name"
  }
  lset group_nets $group [[$inst findITerm GCLK] getNet]
}
if {[lsearch -exact $group_nets NULL] >= 0} {
  error "scan stitch: found only [llength [lsearch -all -not -exact $group_nets NULL]] group clock gates"
}

# Clusters: each load of a group clock, with the scan flops it clocks. Plain buffers are
# looked through, so that a cluster is a flop, a unit clock gate or the APB clock mux.
proc clocked_flops {inst} {
  set flops {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_scan_flop $next]} {
          if {[[$load getMTerm] getName] eq "CLK"} {
            lappend flops $next
          }
        } elseif {![$next isBlock] && ![[$next getMaster] isSequential]} {
          lappend pending $next
        }
      }
    }
  }
  return $flops
}

set ::clusters {}
for {set group 0} {$group < $::group_count} {incr group} {
  set roots [list [lindex $group_nets $group]]
  while {[llength $roots] > 0} {
    set net [lindex $roots 0]
    set roots [lrange $roots 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock]} {
        continue
      }
      if {[is_scan_flop $inst]} {
        set flops [list $inst]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend roots [[$inst findITerm X] getNet]
        continue
      } else {
        set flops [clocked_flops $inst]
      }
      if {[llength $flops] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach flop $flops {
        lassign [centre $flop] fx fy
        incr x $fx
        incr y $fy
      }
      set count [llength $flops]
      lappend ::clusters [dict create root $iterm group $group flops $flops \
        centre [list [expr {$x / $count}] [expr {$y / $count}]] name [plain_name $inst]]
    }
  }
}

# every scan flop must hang on exactly one group clock
set owner [dict create]
foreach cluster $::clusters {
  foreach flop [dict get $cluster flops] {
    if {[dict exists $owner $flop]} {
      error "scan stitch: [plain_name $flop] is clocked from two group clocks"
    }
    dict set owner $flop 1
  }
}
set orphans {}
set total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr total
    if {![dict exists $owner $inst]} {
      lappend orphans [plain_name $inst]
    }
  }
}
if {[llength $orphans] > 0} {
  error "scan stitch: [llength $orphans] scan flops on no group clock, such as [lrange $orphans 0 4]"
}

# region of each group: the centre of its flops as the netlist clocks them, spares aside
set sums [lrepeat $::group_count {0 0 0}]
foreach cluster $::clusters {
  if {[regexp {^spare_[0-9]+_} [dict get $cluster name]]} {
    continue
  }
  set group [dict get $cluster group]
  lassign [lindex $sums $group] sx sy sn
  lassign [dict get $cluster centre] cx cy
  set n [llength [dict get $cluster flops]]
  lset sums $group [list [expr {$sx + $cx * $n}] [expr {$sy + $cy * $n}] [expr {$sn + $n}]]
}
set group_centres {}
set counts {}
foreach sum $sums {
  lassign $sum sx sy sn
  if {$sn == 0} {
    error "scan stitch: a group clock clocks no scan flop"
  }
  lappend group_centres [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
}
set counts [lrepeat $::group_count 0]
foreach cluster $::clusters {
  set group [dict get $cluster group]
  lset counts $group [expr {[lindex $counts $group] + [llength [dict get $cluster flops]]}]
}
set before $counts

# Balance. Large clusters (unit clock gates, the APB clock mux) stay in their group unless it
# overflows, then go to the nearest group with room. The small ones (flops on a group clock)
# then fill each group up to the mean, nearest first, so that groups stay regions.
set sizes {}
set homes {}
set reach {}
foreach cluster $::clusters {
  lappend sizes [llength [dict get $cluster flops]]
  lappend homes [dict get $cluster group]
  set row {}
  foreach group_centre $group_centres {
    lappend row [distance [dict get $cluster centre] $group_centre]
  }
  lappend reach $row
}
set target [expr {double($total) / $::group_count}]
set tolerance [expr {max(2.0, 0.01 * $target)}]
set small [expr {max(16, int(0.02 * $target))}]
set counts [lrepeat $::group_count 0]
set assigned [lrepeat [llength $::clusters] -1]

# A spare flop takes the group of the nearest group centre, and keeps it through the
# balance, so that its cluster's group is known before stitching.
set spares 0
set index 0
foreach cluster $::clusters row $reach {
  if {[regexp {^spare_([0-9]+)_} [dict get $cluster name] -> number]} {
    set group [lsearch -exact $row [tcl::mathfunc::min {*}$row]]
    lset assigned $index $group
    lset counts $group [expr {[lindex $counts $group] + 1}]
    puts "scan stitch: spare cluster $number in group $group"
    incr spares
  }
  incr index
}

set large {}
set index 0
foreach size $sizes {
  if {$size > $small} {
    lappend large [list $index $size]
  }
  incr index
}
foreach item [lsort -integer -decreasing -index 1 $large] {
  lassign $item index size
  if {[lindex $assigned $index] >= 0} {
    continue
  }
  set home [lindex $homes $index]
  set choice $home
  if {[lindex $counts $home] + $size > $target + $tolerance} {
    set choice {}
    set best_cost {}
    for {set group 0} {$group < $::group_count} {incr group} {
      if {[lindex $counts $group] + $size > $target + $tolerance} {
        continue
      }
      set cost [expr {[lindex $reach $index $group] - [lindex $reach $index $home]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set choice $group
        set best_cost $cost
      }
    }
    if {$choice eq ""} {
      set choice [lsearch -exact $counts [tcl::mathfunc::min {*}$counts]]
    }
  }
  lset assigned $index $choice
  lset counts $choice [expr {[lindex $counts $choice] + $size}]
}

set pairs {}
set index 0
foreach size $sizes home $homes row $reach {
  if {$size <= $small} {
    for {set group 0} {$group < $::group_count} {incr group} {
      lappend pairs [list $index $group [expr {[lindex $row $group] - [lindex $row $home]}]]
    }
  }
  incr index
}
foreach pair [lsort -integer -index 2 [lsort -integer -index 0 $pairs]] {
  lassign $pair index group cost
  set size [lindex $sizes $index]
  if {[lindex $assigned $index] >= 0 || [lindex $counts $group] + $size > ceil($target)} {
    continue
  }
  lset assigned $index $group
  lset counts $group [expr {[lindex $counts $group] + $size}]
}
set index 0
foreach size $sizes {
  if {[lindex $assigned $index] < 0} {
    set group [lsearch -exact $counts [tcl::mathfunc::min {*}$counts]]
    lset assigned $index $group
    lset counts $group [expr {[lindex $counts $group] + $size}]
  }
  incr index
}

set moves 0
set index 0
foreach group $assigned home $homes {
  if {$group != $home} {
    set root [dict get [lindex $::clusters $index] root]
    $root disconnect
    $root connect [lindex $group_nets $group]
    lset homes $index $group
    incr moves
  }
  incr index
}
set index 0
foreach home $homes {
  set cluster [lindex $::clusters $index]
  dict set cluster group $home
  lset ::clusters $index $cluster
  incr index
}
puts "scan stitch: $total scan flops ($spares spares), groups $before as written, $counts after $moves moved clusters"

# Synchronizer first stages: the flop named stage in a synchronizer, which feeds the next
# flop of the same instance.
proc parent_name {inst} {
  return [regsub {[./][^./]*$} [plain_name $inst] {}]
}
proc is_first_stage {flop} {
  set parent [parent_name $flop]
  set leaf [string range [plain_name $flop] [string length $parent] end]
  if {![regexp {^[./]stage(\[[0-9]+\])?($|\$)} $leaf]} {
    return 0
  }
  set net [[$flop findITerm Q] getNet]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst ne $flop && [is_scan_flop $inst] && [[$load getMTerm] getName] eq "D" \
      && [parent_name $inst] eq $parent} {
      return 1
    }
  }
  return 0
}

# chains: a serpentine through each group's flops in bands of four rows, cut in four
set chains {}
for {set group 0} {$group < $::group_count} {incr group} {
  set keyed {}
  foreach cluster $::clusters {
    if {[dict get $cluster group] != $group} {
      continue
    }
    foreach flop [dict get $cluster flops] {
      lassign [centre $flop] x y
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key [plain_name $flop] $flop]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  set count [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $chains_per_group} {incr chain} {
    set length [expr {($count - $start) / ($chains_per_group - $chain)}]
    set flops [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    # end no chain on a synchronizer's first stage
    set last [expr {[llength $flops] - 1}]
    if {[is_first_stage [lindex $flops $last]]} {
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![is_first_stage [lindex $flops $other]]} {
          set moved [lindex $flops $other]
          lset flops $other [lindex $flops $last]
          lset flops $last $moved
          break
        }
      }
    }
    lappend chains $flops
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $net
  }
  return $net
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# inside the core, so that legalization has a row near the port
proc core_point {point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set margin [ord::microns_to_dbu 5.0]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# Remove logic left without loads: the netlist's drivers of the scan outputs (ties, maybe
# behind buffers) and any old buffering of scan_en.
proc sweep_dead {nets} {
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[catch {$net getITerms} iterms] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm $iterms {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      if {[$inst isBlock] || [[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
        continue
      }
      set busy 0
      set inputs {}
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL"} {
          continue
        }
        if {[$other isInputSignal]} {
          lappend inputs $other_net
        } elseif {[$other isOutputSignal] && $other_net ne $net} {
          set busy 1
        }
      }
      if {!$busy} {
        odb::dbInst_destroy $inst
        set nets [concat $nets $inputs]
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc free_output {net} {
  set dead {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      set spare [odb::dbNet_create [ord::get_db_block] "[$inst getName]_unused"]
      $iterm connect $spare
      lappend dead $spare
    }
  }
  sweep_dead $dead
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain group flops first last"
set lengths {}
set index 0
foreach flops $chains {
  set group [expr {$index / $chains_per_group}]
  set input [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$index"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$input findITerm A] connect [port_net "scan_in\[$index\]"]
  [$input findITerm X] connect $previous
  $input setLocation {*}[core_point [port_location "scan_in\[$index\]"]]
  $input setPlacementStatus PLACED
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  set output [port_net "scan_out\[$index\]"]
  free_output $output
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[core_point [port_location "scan_out\[$index\]"]]
  $buffer setPlacementStatus PLACED

  puts $report "$index $group [llength $flops] [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]"
  lappend lengths [llength $flops]
  incr index
}
puts $report ""
set index 0
foreach flops $chains {
  foreach flop $flops {
    puts $report "$index [plain_name $flop]"
  }
  incr index
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: [llength $chains] chains of $shortest to $longest flops ([format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]% apart)"
if {$longest > 1.05 * $shortest} {
  error "scan stitch: chains differ by more than 5%"
}

# scan enable tree: leaves of up to eight loads, built bottom up by cutting the longer side
# in the ratio of the leaves on each part
proc split_items {items} {
  set count [llength $items]
  if {$count <= $::tree_fanout} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set leaves [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
  set cut [expr {round($count * double($leaves / 2) / $leaves)}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]]] [split_items [lrange $sorted $cut end]]]
}

# The tree takes every scan enable pin wherever earlier buffering of scan_en left it: those
# of the scan flops, and those of the clock gates that scan_en reaches.
set enable_net [port_net scan_en]
set reached [dict create $enable_net 1]
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && ![dict exists $reached [$other getNet]]} {
          dict set reached [$other getNet] 1
          lappend pending [$other getNet]
        }
      }
    }
  }
}
set items {}
set old_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_scan_flop $inst] && $master ne $clock_gate_master} {
    continue
  }
  set iterm [$inst findITerm SCE]
  set net [$iterm getNet]
  if {![dict exists $reached $net]} {
    if {[is_scan_flop $inst]} {
      error "scan stitch: SCE of [plain_name $inst] is not driven from scan_en"
    }
    continue
  }
  if {$net ne $enable_net} {
    lappend old_nets $net
  }
  lassign [centre $inst] x y
  lappend items [list $iterm $x $y]
}
set loads [llength $items]
set tree {}
set level 0
set buffers 0
while {[llength $items] > 1} {
  set next {}
  set leaf 0
  foreach cluster [split_items $items] {
    set x 0
    set y 0
    foreach item $cluster {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set point [core_point [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]]
    if {[llength $items] <= $::tree_fanout} {
      set point [core_point [port_location scan_en]]
    }
    set name "scan_enable_tree_${level}_$leaf"
    set buffer [odb::dbInst_create $block $tree_buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [list [$buffer findITerm A] {*}$point]
    incr leaf
    incr buffers
  }
  set items $next
  incr level
}
[lindex $items 0 0] connect $enable_net

sweep_dead [lsort -unique $old_nets]

# The tree is kept as built, so that later buffer removal and repair keep its fanout of eight.
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
puts "scan stitch: scan_en reaches $loads loads through $buffers buffers in $level levels"

# supply pins of the new buffers
global_connect
