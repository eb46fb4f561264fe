# Routing of the fix's nets alone, with the wiring of every other net held

source $::env(SCRIPTS_DIR)/load.tcl
set fix $::env(METAL_FIX)
load_design 6_${fix}_edit.odb 6_final.sdc
set block [ord::get_db_block]

set touched [dict create]
set stream [open $::env(RESULTS_DIR)/${fix}_touched.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set touched $name 1
}
close $stream

# Held nets
# The detailed router moves neighbouring wires and clock trunks of ordinary nets, and
# FIXED wires don't stop it. So for the run, every other routed net becomes a special
# net whose shapes are special wires, which the router takes as fixed, and its own wire
# is set aside. Supply nets are special already.
set held {}
set shape_count 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    set box [odb::dbShape_getBox $shape]
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      set via_box [$via getBBox]
      set x [expr {[$box xMin] - [$via_box xMin]}]
      set y [expr {[$box yMin] - [$via_box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shape_count
  }
  odb::dbWire_detach $wire
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts "route: [llength $held] nets held, $shape_count shapes"

# Global and detailed routing of the touched nets, on the base's layers and settings
source $::env(FASTROUTE_TCL)
global_route -verbose

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_${fix}_route_drc.rpt -verbose 1

# Held nets take their own wires back.
foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  odb::dbWire_attach $wire $net
}

check_antennas -report_file $::env(REPORTS_DIR)/6_${fix}_antenna.rpt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
