# Spare cluster cells and the row queries that place them, shared by the spare steps

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cluster content, lower row then upper row: master and name. The 20 logic inputs share
# three tie-low cells, because the kit's fanout limit is 8. Cell names differ from the
# net names (high, low0 to low2, q), since a Verilog netlist can't hold both.
set ::cluster_rows {
  {sg13g2_sdfrbpq_1 flop sg13g2_tiehi tiehi sg13g2_tielo tielo0 sg13g2_inv_1 inv0 sg13g2_inv_1 inv1}
  {sg13g2_nand2_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nor2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_a21oi_1 aoi0
   sg13g2_xor2_1 xor0 sg13g2_mux2_1 mux0 sg13g2_buf_1 buf0 sg13g2_tielo tielo1 sg13g2_tielo tielo2}
}
set ::cluster_width [ord::microns_to_dbu 24.48]
set ::tie_fanout 8
set ::revision_pattern {^u_regs[./]g_metal_rev\[([0-9]+)\][./]u_bit[./]u_cell$}

# Rows by index from the lowest, each a list of spans
proc load_rows {} {
  set rows [[ord::get_db_block] getRows]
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
}

# Obstacles: macros, hard keep-outs and, once placement has begun, every fixed cell. The
# clusters join as they are placed.
proc load_obstacles {} {
  set block [ord::get_db_block]
  set ::obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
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

# Group clocks: the gates of the test clock unit, by the group index in their names
proc load_group_nets {} {
  set ::group_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
        && [regexp {^u_test_clock[./].*\[([0-9]+)\][./]u_gate[./]} [plain_name $inst] -> group]} {
      dict set ::group_nets $group [[$inst findITerm GCLK] getNet]
    }
  }
  if {[lsort [dict keys $::group_nets]] ne {0 1 2 3}} {
    error "spares: expected four group clocks, found [dict keys $::group_nets]"
  }
}

# group of a clock net, back through repeaters and unit clock gates
proc clock_group {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    dict for {group group_net} $::group_nets {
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
proc load_anchors {} {
  set block [ord::get_db_block]
  set ::anchors {}
  foreach macro [$block getInsts] {
    if {![$macro isBlock]} {
      continue
    }
    set group [clock_group [[$macro findITerm A_CLK] getNet]]
    set box [$macro getBBox]
    if {$group >= 0} {
      lappend ::anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group]
    }
  }
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$region getRegionInsts] {
      set clock [$inst findITerm CLK]
      if {[[$inst getMaster] isSequential] && $clock ne "NULL"} {
        set group [clock_group [$clock getNet]]
        if {$group >= 0} {
          lappend ::anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group]
          break
        }
      }
    }
  }
  if {[llength $::anchors] == 0} {
    error "spares: no macro or region clock leads to a group clock"
  }
}

proc make_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "spares: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# One cluster on rows index and index + 1 from x left. Returns its area in um2 and the
# group of its flop.
proc build_cluster {prefix index left} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells [dict create]
  set area 0.0
  set row $index
  foreach row_cells $::cluster_rows {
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
    $iterm connect [lindex $lows [expr {$loads / $::tie_fanout}]]
    incr loads
  }
  if {$loads > $::tie_fanout * [llength $lows]} {
    error "spares: $loads tie-low loads exceed three cells"
  }

  # Scan flop: D low, reset high, on scan and on a group clock; SCD takes its own Q until
  # the chains are stitched.
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "spares: scan_en has no net"
  }
  set output [make_net "${prefix}_q"]
  [$flop findITerm Q] connect $output
  [$flop findITerm SCD] connect $output
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm SCE] connect $scan_enable
  lassign [centre_of $flop] fx fy
  set group {}
  set group_distance {}
  foreach anchor $::anchors {
    lassign $anchor ax ay anchor_group
    set distance [expr {abs($ax - $fx) + abs($ay - $fy)}]
    if {$group_distance eq "" || $distance < $group_distance} {
      set group $anchor_group
      set group_distance $distance
    }
  }
  [$flop findITerm CLK] connect [dict get $::group_nets $group]
  return [list $area $group]
}
