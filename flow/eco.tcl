# Timing ECO on the routed database, written as a new fill stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Parasitics by corner: those of sign-off where given, else our own extraction with
# each corner calibrated against sign-off's (flow/rc_corners.tcl), so that setup repair
# aims at sign-off's slow corner and hold repair at its fast one.
source [file join [file dirname [info script]] rc_corners.tcl]
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  rc_corner_parasitics $::env(OBJECTS_DIR)/6_eco_before
}
report_worst_slack -max
report_worst_slack -min

# Cells as they stand, to find the nets that the edits of a round touch
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Plain fill only: the decap stays where detailed routing has wired around it. The
# legalizer takes decap for a fixed cell, so new cells go into the gaps that the decap
# script left open.
proc eco_open {} {
  set decap 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    } elseif {[string match decap_* [$inst getName]]} {
      incr decap
    }
  }
  global_route -start_incremental
  return $decap
}

# Legalization, routing of every net that the round touched, fill and extraction
proc eco_close {before rewired stem} {
  set block [ord::get_db_block]
  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell loses its wires and is routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] \
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $rewired {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The extraction by corner of the round's result
  rc_corner_parasitics $::env(OBJECTS_DIR)/$stem
}

set before [eco_snapshot]
set decap_before [eco_open]

# The bypass multiplexers were held at the macro outputs through the flow's repairs. The
# edits may buffer their select, so the hold ends here for every cell but the metal
# revision ties.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![regexp {g_metal_rev} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Edits: a script of insert_buffer and the like where given, then repair
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  source $::env(ECO_EDITS_TCL)
}
source [file join [file dirname [info script]] eco_macro_clock.tcl]

# The ECO repairs with margins of its own, which cover what sign-off's extraction
# reads worse than the flow's.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)

# The bypass taps move onto the macro side of the delay cells before repair as well as
# after it. Moving a tap takes its wire off the stem, which made a macro data pin up to
# 0.17 ns faster after repair had timed it (u_profile3 A_DIN[20] on release 1.3's layout).
source [file join [file dirname [info script]] bypass_taps.tcl]
repair_timing_helper
source [file join [file dirname [info script]] bypass_taps.tcl]
source [file join [file dirname [info script]] eco_macro_hold.tcl]
eco_close $before $::rewired_nets 6_eco_after
report_worst_slack -max
report_worst_slack -min

# Macro inputs that routing left under the hold margin
# Repair and the macro-pin step time the nets that the round touched on estimated
# wires, and a macro data pin has read up to 0.04 ns less hold once routed (u_profile1
# A_DIN[21] in a trial of release 1.4). A second round gives each such pin its delay
# cell on the routed extraction, and routes again.
set before [eco_snapshot]
set open 0
set ::rewired_nets {}
foreach macro [get_cells -filter "ref_name =~ RM_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[regexp {/A_(DIN|BM|ADDR)\[} [get_full_name $pin]] && [get_property $pin slack_min] < $::env(ECO_HOLD_SLACK_MARGIN)} {
      set open 1
    }
  }
}
if {$open} {
  eco_open
  source [file join [file dirname [info script]] eco_macro_hold.tcl]
  eco_close $before {} 6_eco_round2
} else {
  puts "eco: no macro input under the hold margin after routing"
}

set decap_after 0
foreach inst [$block getInsts] {
  if {[string match decap_* [$inst getName]]} {
    incr decap_after
  }
}
puts "eco: $decap_after of $decap_before decap cells kept, [expr {$decap_before - $decap_after}] removed"

# The final extraction by corner stays beside the layout, for the views and own reports.
set final [expr {$open ? "6_eco_round2" : "6_eco_after"}]
foreach {corner c_factor r_factor} $::env(RC_CORNER_FACTORS) {
  file copy -force $::env(OBJECTS_DIR)/${final}_$corner.spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
