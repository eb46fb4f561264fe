# Spare cells: fixed clusters within reach of every row site

set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_cells.tcl]

# Every row site must lie within 150 um of a spare cell, measured from the site's centre
# to the nearest spare cell's centre. The script samples the rows, so it aims 10 um short.
set reach 150.0
set ::aim [expr {$reach - 10.0}]
set sample_step 4.8

load_rows
load_obstacles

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
  set width $::cluster_width
  lassign [find_spot $point $width $count] index left
  set y0 [expr {$::row_y0 + $index * $::row_height}]
  lappend ::obstacles [list [expr {$left - $::site_width * 4}] $y0 \
    [expr {$left + $width + $::site_width * 4}] [expr {$y0 + $count * $::row_height}]]
  lappend ::spots [list $index $left $count $kind]
  cover $left $width $index $count
}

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

load_group_nets
load_anchors

# Clusters are numbered from the south-west, row band by row band. The register file's
# cluster, which holds the metal revision ties, follows after global placement
# (spares_apb.tcl).
set band [dbu 100.0]
set ordered [lsort -integer -index 0 [lmap spot $::spots {
  list [expr {([lindex $spot 0] * $::row_height / $band) * 100000000 + [lindex $spot 1]}] $spot
}]]

set number 0
set area 0.0
set listing {}
foreach item $ordered {
  lassign [lindex $item 1] index left count kind
  set prefix [format "spare_%03d" $number]
  lassign [build_cluster $prefix $index $left] cluster_area group
  set area [expr {$area + $cluster_area}]
  lappend listing [format "%s %s %.2f %.2f, first on group %d" $prefix $kind [microns $left] \
    [microns [expr {$::row_y0 + $index * $::row_height}]] $group]
  incr number
}

set cluster_cells [llength [concat {*}[lmap row $::cluster_rows {lmap {master name} $row {set name}}]]]
puts [format "spares: %d clusters of %d cells, %d cells of %.1f um2 in all" $number $cluster_cells \
  [expr {$number * $cluster_cells}] $area]
foreach line $listing {
  puts "spares: $line"
}

# supply pins of the new cells
global_connect
