# Spare cells: fixed clusters within reach of every row site, and the metal revision ties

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

# Every row site must lie within 150 um of a spare cell, measured from the site's centre
# to the nearest spare cell's centre. The script samples the rows, so it aims 10 um short.
set reach 150.0
set ::aim [expr {$reach - 10.0}]
set sample_step 4.8

# Cluster content, lower row then upper row: master and name. The 20 logic inputs share
# three tie-low cells, because the kit's fanout limit is 8. Cell names differ from the
# net names (high, low0 to low2, q), since a Verilog netlist can't hold both.
set cluster_rows {
  {sg13g2_sdfrbpq_1 flop sg13g2_tiehi tiehi sg13g2_tielo tielo0 sg13g2_inv_1 inv0 sg13g2_inv_1 inv1}
  {sg13g2_nand2_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nor2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_a21oi_1 aoi0
   sg13g2_xor2_1 xor0 sg13g2_mux2_1 mux0 sg13g2_buf_1 buf0 sg13g2_tielo tielo1 sg13g2_tielo tielo2}
}
set tie_fanout 8

# Release 1.1's placement put rbd_apb_regs about x 890 um, y 50 um, beside the APB pins
# at x 766 to 842 um on the south edge, so one cluster goes there on purpose. Its third
# row holds the metal revision ties, which a metal fix rewires to this cluster's ties.
set apb_point [list [dbu 860.0] [dbu 30.0]]
set revision_pattern {^u_regs[./]g_metal_rev\[([0-9]+)\][./]u_bit[./]u_cell$}

# Rows by index from the lowest, each a list of spans
set rows [$block getRows]
set first_site [[lindex $rows 0] getSite]
set ::site_width [$first_site getWidth]
set ::row_height [$first_site getHeight]
set ::row_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set ::row_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 0}]]
set ::spans [dict create]
set ::orients [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  set index [expr {($y - $::row_y0) / $::row_height}]
  set x1 [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
  dict lappend ::spans $index [list $x $x1]
  dict set ::orients $index [$row getOrient]
}
set ::row_count [expr {[tcl::mathfunc::max {*}[dict keys $::spans]] + 1}]

# Obstacles: macros and hard keep-outs; the clusters join as they are placed.
set ::obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_spans {index} {
  if {[dict exists $::spans $index]} {
    return [lsort -integer -index 0 [dict get $::spans $index]]
  }
  return {}
}

proc intersect_spans {a b} {
  set result {}
  foreach span_a $a {
    foreach span_b $b {
      set lo [expr {max([lindex $span_a 0], [lindex $span_b 0])}]
      set hi [expr {min([lindex $span_a 1], [lindex $span_b 1])}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

proc cut_span {spans lo hi} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$hi <= $a || $lo >= $b} {
      lappend result $span
      continue
    }
    if {$lo > $a} {
      lappend result [list $a $lo]
    }
    if {$hi < $b} {
      lappend result [list $hi $b]
    }
  }
  return $result
}

# free spans common to rows index .. index + count - 1
proc free_spans {index count} {
  set spans [row_spans $index]
  for {set row [expr {$index + 1}]} {$row < $index + $count} {incr row} {
    set spans [intersect_spans $spans [row_spans $row]]
  }
  set y0 [expr {$::row_y0 + $index * $::row_height}]
  set y1 [expr {$y0 + $count * $::row_height}]
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $y0 && $by0 < $y1} {
      set spans [cut_span $spans $bx0 $bx1]
    }
  }
  return $spans
}

# The legal place of a cluster nearest to a point: its lowest row and west edge.
proc find_spot {point width count} {
  lassign $point x y
  set target_row [expr {int(round(double($y - $::row_y0) / $::row_height - $count / 2.0))}]
  set best {}
  set best_cost {}
  for {set offset 0} {$offset < $::row_count} {incr offset} {
    set row_cost [expr {max(0, ($offset - 1)) * $::row_height}]
    if {$best_cost ne "" && $row_cost > $best_cost} {
      break
    }
    foreach index [lsort -unique [list [expr {$target_row - $offset}] [expr {$target_row + $offset}]]] {
      if {$index < 0 || $index + $count > $::row_count} {
        continue
      }
      set centre_y [expr {$::row_y0 + $index * $::row_height + $count * $::row_height / 2}]
      foreach span [free_spans $index $count] {
        lassign $span lo hi
        if {$hi - $lo < $width} {
          continue
        }
        set left [expr {min(max($x - $width / 2, $lo), $hi - $width)}]
        set left [expr {$::row_x0 + $::site_width * int(ceil(double($left - $::row_x0) / $::site_width))}]
        if {$left + $width > $hi} {
          set left [expr {$left - $::site_width}]
        }
        if {$left < $lo} {
          continue
        }
        set cost [expr {abs($left + $width / 2 - $x) + abs($centre_y - $y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $index $left]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place near [microns $x] [microns $y] um"
  }
  return $best
}

# Distance samples along every row, kept per row, and the distance of each to the spares
set ::samples [dict create]
set step [dbu $sample_step]
for {set index 0} {$index < $::row_count} {incr index} {
  set points {}
  foreach span [row_spans $index] {
    lassign $span lo hi
    for {set x [expr {$lo + $::site_width / 2}]} {$x < $hi} {incr x $step} {
      lappend points $x
    }
    lappend points [expr {$hi - $::site_width / 2}]
  }
  if {[llength $points] > 0} {
    dict set ::samples $index [list $points [lrepeat [llength $points] 1000000000]]
  }
}

# A cluster counts as the segment between its outer cell centres, half a row off its middle.
proc cover {left width index count} {
  set xa [expr {$left + [dbu 0.72]}]
  set xb [expr {$left + $width - [dbu 0.72]}]
  set yc [expr {$::row_y0 + $index * $::row_height + $count * $::row_height / 2}]
  set slack [expr {($count - 1) * $::row_height / 2}]
  set span [expr {int(([dbu $::aim] + [dbu 30.0]) / $::row_height)}]
  for {set row [expr {$index - $span}]} {$row <= $index + $count + $span} {incr row} {
    if {![dict exists $::samples $row]} {
      continue
    }
    lassign [dict get $::samples $row] points distances
    set y [expr {$::row_y0 + $row * $::row_height + $::row_height / 2}]
    set dy [expr {max(0, abs($y - $yc) - $slack)}]
    set updated {}
    foreach x $points distance $distances {
      set d [expr {$dy + ($x < $xa ? $xa - $x : ($x > $xb ? $x - $xb : 0))}]
      lappend updated [expr {min($d, $distance)}]
    }
    dict set ::samples $row [list $points $updated]
  }
}

set ::spots {}
proc take_spot {point count kind} {
  set width [dbu 24.48]
  lassign [find_spot $point $width $count] index left
  set y0 [expr {$::row_y0 + $index * $::row_height}]
  lappend ::obstacles [list [expr {$left - $::site_width * 4}] $y0 \
    [expr {$left + $width + $::site_width * 4}] [expr {$y0 + $count * $::row_height}]]
  lappend ::spots [list $index $left $count $kind]
  cover $left $width $index $count
}

# the cluster beside rbd_apb_regs
take_spot $apb_point 3 apb

# Channels below the macros: three along a west channel and two along an east one,
# spread evenly over the row length beside the macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set column_boxes [dict create]
foreach macro $macros {
  set box [$macro getBBox]
  set west [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
  set x0 [expr {$west ? [$core xMin] : [$box xMin]}]
  set x1 [expr {$west ? [$box xMax] : [$core xMax]}]
  set count [expr {$west ? 3 : 2}]

  # the channel's top is the macro's bottom, its floor the next macro's top or 75 um lower
  set floor [expr {[$box yMin] - [dbu 75.0]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] && [$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
      set floor [expr {max($floor, [$other_box yMax])}]
    }
  }
  set y [expr {($floor + [$box yMin]) / 2}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set x [expr {$x0 + ($x1 - $x0) * (2 * $slot + 1) / (2 * $count)}]
    take_spot [list $x $y] 2 channel
  }

  # the stack of each column, which the grid leaves to the channels
  set side [expr {$west ? "west" : "east"}]
  if {![dict exists $column_boxes $side]} {
    dict set column_boxes $side [list $x0 $floor $x1 [$core yMax]]
  }
  lassign [dict get $column_boxes $side] cx0 cy0 cx1 cy1
  dict set column_boxes $side [list [expr {min($cx0, $x0)}] [expr {min($cy0, $floor)}] \
    [expr {max($cx1, $x1)}] [expr {max($cy1, [$box yMax])}]]
}

# Grid over the centre and the south band, its columns counted from the west column's
# edge. At a pitch of the aim, the farthest point of a grid square is one pitch from its
# centre. The columns sit 4.8 um east of the pitch's half: with none, one path of lane 4
# (ramp_cos to rounded_re) missed setup at sign-off by 0.021 ns, and 4.8 um later it had
# +0.379 ns, so the lane's margin moves with small changes of the placement.
set pitch [dbu $::aim]
set west_edge [lindex [dict get $column_boxes west] 2]
set grid_x0 [expr {$west_edge + $pitch / 2 + [dbu 4.8] - $pitch * (($west_edge - [$core xMin]) / $pitch + 1)}]
set grid {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x $grid_x0} {$x < [$core xMax]} {incr x $pitch} {
    if {$x < [$core xMin]} {
      continue
    }
    set in_column 0
    dict for {side box} $column_boxes {
      lassign $box cx0 cy0 cx1 cy1
      if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
        set in_column 1
      }
    }
    if {!$in_column} {
      lappend grid [list $x $y]
    }
  }
}

# the grid point nearest the APB cluster gives way to it
set nearest {}
set nearest_distance {}
set index 0
foreach point $grid {
  set distance [expr {abs([lindex $point 0] - [lindex $apb_point 0]) + abs([lindex $point 1] - [lindex $apb_point 1])}]
  if {$nearest_distance eq "" || $distance < $nearest_distance} {
    set nearest $index
    set nearest_distance $distance
  }
  incr index
}
set grid [lreplace $grid $nearest $nearest]
foreach point $grid {
  take_spot $point 2 grid
}

# Distance check: while a sample lies beyond the aim, a cluster goes where it takes in the
# most such samples, among points within the aim of the worst one.
proc far_samples {} {
  set far {}
  dict for {row entry} $::samples {
    lassign $entry points distances
    set y [expr {$::row_y0 + $row * $::row_height + $::row_height / 2}]
    foreach x $points distance $distances {
      if {$distance > [dbu $::aim]} {
        lappend far [list $x $y $distance]
      }
    }
  }
  return $far
}

set added 0
for {set round 0} {$round < 200} {incr round} {
  set far [far_samples]
  if {[llength $far] == 0} {
    break
  }
  set worst [lindex [lsort -integer -decreasing -index 2 $far] 0]
  lassign $worst wx wy
  set step [dbu 15.0]
  set limit [dbu [expr {$::aim - 15.0}]]
  set best {}
  set best_count -1
  for {set dx [expr {-$limit}]} {$dx <= $limit} {incr dx $step} {
    for {set dy [expr {-$limit}]} {$dy <= $limit} {incr dy $step} {
      if {abs($dx) + abs($dy) > $limit} {
        continue
      }
      set cx [expr {$wx + $dx}]
      set cy [expr {$wy + $dy}]
      set taken 0
      foreach sample $far {
        if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $limit} {
          incr taken
        }
      }
      if {$taken > $best_count} {
        set best [list $cx $cy]
        set best_count $taken
      }
    }
  }
  take_spot $best 2 added
  incr added
}
if {[llength [far_samples]] > 0} {
  error "spares: row sites beyond $::aim um remain after $added added clusters"
}
set worst_sample 0
dict for {row entry} $::samples {
  set worst_sample [tcl::mathfunc::max $worst_sample {*}[lindex $entry 1]]
}
puts [format "spares: %d clusters (%d in the grid, %d added by the distance check), worst sampled distance %.1f um" \
  [llength $::spots] [llength $grid] $added [microns $worst_sample]]

# Group clocks: the gates of the test clock unit, by the group index in their names
set group_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
      && [regexp {^u_test_clock[./].*\[([0-9]+)\][./]u_gate[./]} [plain_name $inst] -> group]} {
    dict set group_nets $group [[$inst findITerm GCLK] getNet]
  }
}
if {[lsort [dict keys $group_nets]] ne {0 1 2 3}} {
  error "spares: expected four group clocks, found [dict keys $group_nets]"
}

# group of a clock net, back through repeaters and unit clock gates
proc clock_group {net group_nets} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    dict for {group group_net} $group_nets {
      if {$net eq $group_net} {
        return $group
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

# Anchors of the groups for the spare flops: the macros and the regions' flops, placed
# or boxed by now. Stitching later moves each spare flop to the group of the nearest
# group centre, once the flops stand in place.
set anchors {}
foreach macro $macros {
  set group [clock_group [[$macro findITerm A_CLK] getNet] $group_nets]
  set box [$macro getBBox]
  if {$group >= 0} {
    lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group]
  }
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$region getRegionInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock ne "NULL"} {
      set group [clock_group [$clock getNet] $group_nets]
      if {$group >= 0} {
        lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group]
        break
      }
    }
  }
}
if {[llength $anchors] == 0} {
  error "spares: no macro or region clock leads to a group clock"
}

# Clusters are numbered from the south-west, row band by row band.
set band [dbu 100.0]
set ordered [lsort -integer -index 0 [lmap spot $::spots {
  list [expr {([lindex $spot 0] * $::row_height / $band) * 100000000 + [lindex $spot 1]}] $spot
}]]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "spares: scan_en has no net"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc make_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "spares: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

set number 0
set placed_cells 0
set area 0.0
set listing {}
foreach item $ordered {
  lassign [lindex $item 1] index left count kind
  set prefix [format "spare_%03d" $number]
  set cells [dict create]
  set row $index
  foreach row_cells $cluster_rows {
    set x $left
    set orient [dict get $::orients $row]
    set y [expr {$::row_y0 + $row * $::row_height}]
    foreach {master_name name} $row_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master "${prefix}_$name"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict set cells $name $inst
      incr x [$master getWidth]
      incr placed_cells
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    incr row
  }

  # ties
  set high [make_net "${prefix}_high"]
  [[dict get $cells tiehi] findITerm L_HI] connect $high
  set lows {}
  foreach tie {0 1 2} {
    set net [make_net "${prefix}_low$tie"]
    [[dict get $cells tielo$tie] findITerm L_LO] connect $net
    lappend lows $net
  }

  # logic inputs on the tie-low cells, outputs open
  set loads 0
  set flop [dict get $cells flop]
  set inputs [list [$flop findITerm D]]
  dict for {name inst} $cells {
    if {$inst eq $flop || [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  foreach iterm $inputs {
    $iterm connect [lindex $lows [expr {$loads / $tie_fanout}]]
    incr loads
  }
  if {$loads > $tie_fanout * [llength $lows]} {
    error "spares: $loads tie-low loads exceed three cells"
  }

  # Scan flop: D low, reset high, on scan and on a group clock; SCD takes its own Q until
  # the chains are stitched.
  set output [make_net "${prefix}_q"]
  [$flop findITerm Q] connect $output
  [$flop findITerm SCD] connect $output
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm SCE] connect $scan_enable
  lassign [centre_of $flop] fx fy
  set group {}
  set group_distance {}
  foreach anchor $anchors {
    lassign $anchor ax ay anchor_group
    set distance [expr {abs($ax - $fx) + abs($ay - $fy)}]
    if {$group_distance eq "" || $distance < $group_distance} {
      set group $anchor_group
      set group_distance $distance
    }
  }
  [$flop findITerm CLK] connect [dict get $group_nets $group]

  # the metal revision ties in the third row of the APB cluster
  if {$kind eq "apb"} {
    set ties {}
    foreach inst [$block getInsts] {
      if {[regexp $revision_pattern [plain_name $inst] -> bit]} {
        lappend ties [list $bit $inst]
      }
    }
    if {[llength $ties] != 4} {
      error "spares: [llength $ties] metal revision tie cells found, expected 4 (u_regs.g_metal_rev\[0..3\].u_bit.u_cell)"
    }
    set x $left
    set y [expr {$::row_y0 + ($index + 2) * $::row_height}]
    foreach tie [lsort -integer -index 0 $ties] {
      lassign $tie bit inst
      if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        error "spares: metal revision bit $bit is a [[$inst getMaster] getName], not a tie cell"
      }
      $inst setOrient [dict get $::orients [expr {$index + 2}]]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr x [[$inst getMaster] getWidth]
      puts "spares: metal revision bit $bit, [[$inst getMaster] getName], fixed beside $prefix"
    }
  }

  lappend listing [format "%s %s %.2f %.2f, first on group %d" $prefix $kind [microns $left] \
    [microns [expr {$::row_y0 + $index * $::row_height}]] $group]
  incr number
}

puts [format "spares: %d clusters of %d cells, %d cells of %.1f um2 in all" $number \
  [expr {$placed_cells / $number}] $placed_cells $area]
foreach line $listing {
  puts "spares: $line"
}

# supply pins of the new cells
global_connect
