# Decap cells in the busy units and beside the clock tree, ahead of detailed routing

set block [ord::get_db_block]
set decap_large [[ord::get_db] findMaster sg13g2_decap_8]
set decap_small [[ord::get_db] findMaster sg13g2_decap_4]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set large_sites [expr {[$decap_large getWidth] / $site_width}]
set small_sites [expr {[$decap_small getWidth] / $site_width}]

# A fifth of the free sites of every area stays open, so that an all-layer ECO and
# hold repair still find room near any cell. The open sites are kept in gaps at least
# as wide as a buf_8, the widest cell that the timing ECO adds, rather than spread thin
# over every gap.
set free_share 0.2
set gap_sites [expr {[[[ord::get_db] findMaster sg13g2_buf_8] getWidth] / $site_width}]

# Unit areas
# The netlist is flat and names only registers by unit. A tile belongs to the unit
# that owns most of the named cells in it, and decap goes into the tiles of the lanes
# and of the product, cancel and power units.
set core [$block getCoreArea]
set tile [ord::microns_to_dbu 40.0]
set wanted {product cancel power}
set votes [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(?:[gu]_lanes?\[([0-9]+)\]|u_lane_([0-9]+))[./]} $name -> lane other]} {
    set unit lane$lane$other
  } elseif {![regexp {^u_([a-z_]+?)[0-9]*[./]} $name -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
  dict incr votes "$key $unit"
}

set most [dict create]
set owner [dict create]
dict for {vote count} $votes {
  lassign $vote key unit
  if {$count > 3 && (![dict exists $most $key] || $count > [dict get $most $key])} {
    dict set most $key $count
    dict set owner $key $unit
  }
}
dict for {key unit} $owner {
  if {![regexp {^lane[0-9]+$} $unit] && [lsearch -exact $wanted $unit] < 0} {
    dict unset owner $key
  }
}

# Clock tree neighbourhood
# Sites within about 12 um and one row of a tree buffer or inverter, that is of a cell
# driving a clock net
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [[lindex $rows 0] getOrigin]
set row_base [lindex $row_base 1]
foreach row $rows {
  set row_base [expr {min($row_base, [lindex [$row getOrigin] 1])}]
}
set patch [ord::microns_to_dbu 8.0]
set clock_patches [dict create]
set tree_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    continue
  }
  incr tree_cells
  lassign [$inst getLocation] x y
  set row_index [expr {($y - $row_base) / $row_height}]
  set column [expr {$x / $patch}]
  foreach dr {-1 0 1} {
    foreach dc {-1 0 1} {
      dict set clock_patches [expr {$row_index + $dr}],[expr {$column + $dc}] 1
    }
  }
}

# Occupied sites
# The flow sources this script inside a procedure, so the helpers below reach its
# variables with upvar.
# Every placed cell, macro and hard placement blockage takes its sites in each row it
# covers.
set taken [dict create]
proc take_box {box} {
  upvar 1 taken taken row_base row_base row_height row_height
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    take_box [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    take_box [$blockage getBBox]
  }
}

# Packing
# The largest number of sites up to the budget that decap_8 and decap_4 cells fill
proc pack {budget large_sites small_sites} {
  set best [list 0 0 0]
  set most [expr {$budget / $large_sites}]
  for {set large $most} {$large >= max(0, $most - $small_sites)} {incr large -1} {
    set small [expr {($budget - $large * $large_sites) / $small_sites}]
    set used [expr {$large * $large_sites + $small * $small_sites}]
    if {$used > [lindex $best 0]} {
      set best [list $used $large $small]
    }
  }
  return $best
}

proc site_area {x row_index} {
  upvar 1 core core tile tile owner owner clock_patches clock_patches patch patch
  upvar 1 row_base row_base row_height row_height
  set y [expr {$row_base + $row_index * $row_height}]
  set key [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
  if {[dict exists $owner $key]} {
    return [dict get $owner $key]
  }
  if {[dict exists $clock_patches $row_index,[expr {$x / $patch}]]} {
    return clock
  }
  return ""
}

set seen_sites [dict create]
set free_sites [dict create]
set decap_sites [dict create]
set count 0

proc place_run {area row start length} {
  upvar 1 free_share free_share gap_sites gap_sites seen_sites seen_sites free_sites free_sites
  upvar 1 decap_sites decap_sites count count block block site_width site_width
  upvar 1 decap_large decap_large decap_small decap_small large_sites large_sites small_sites small_sites
  dict incr seen_sites $area $length
  dict incr free_sites $area 0
  set owed [expr {$free_share * [dict get $seen_sites $area] - [dict get $free_sites $area]}]
  set keep [expr {$owed >= $gap_sites / 2.0 ? min($length, max($gap_sites, int(ceil($owed)))) : 0}]
  lassign [pack [expr {$length - $keep}] $large_sites $small_sites] used large small
  dict incr decap_sites $area $used
  dict incr free_sites $area [expr {$length - $used}]
  lassign [$row getOrigin] x0 y
  set x [expr {$x0 + $start * $site_width}]
  for {set index 0} {$index < $large + $small} {incr index} {
    set master [expr {$index < $large ? $decap_large : $decap_small}]
    set inst [odb::dbInst_create $block $master decap_${area}_$count]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    incr count
  }
}

# Free runs by area, row by row
foreach row $rows {
  lassign [$row getOrigin] x0 y
  set row_index [expr {($y - $row_base) / $row_height}]
  set sites [$row getSiteCount]
  set busy [lsort -integer -index 0 [expr {[dict exists $taken $row_index] ? [dict get $taken $row_index] : {}}]]
  lappend busy [list [expr {$x0 + $sites * $site_width}] [expr {$x0 + $sites * $site_width}]]
  set next 0
  foreach interval $busy {
    lassign $interval left right
    set stop [expr {min($sites, int(floor(double($left - $x0) / $site_width)))}]
    set start $next
    set run_area ""
    for {set site $next} {$site <= $stop} {incr site} {
      set area [expr {$site < $stop ? [site_area [expr {$x0 + $site * $site_width}] $row_index] : "end"}]
      if {$area ne $run_area} {
        if {$run_area ne "" && $site > $start} {
          place_run $run_area $row $start [expr {$site - $start}]
        }
        set start $site
        set run_area $area
      }
    }
    set next [expr {max($next, int(ceil(double($right - $x0) / $site_width)))}]
  }
}

global_connect

# Decap by area
set large_area [expr {[ord::dbu_to_microns [$decap_large getWidth]] * [ord::dbu_to_microns [$decap_large getHeight]]}]
puts [format "decap: %d tree cells, %d cells placed" $tree_cells $count]
foreach area [lsort [dict keys $free_sites]] {
  set sites [dict get $seen_sites $area]
  set left [dict get $free_sites $area]
  puts [format "decap: %-8s %7d free sites, %7d to decap, %7d left, %5.1f%%" \
    $area $sites [dict get $decap_sites $area] $left [expr {100.0 * $left / $sites}]]
}
