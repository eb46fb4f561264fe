# Register file's spare cluster, placed after global placement where rbd_apb_regs lies

set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_cells.tcl]

load_rows
load_obstacles
load_group_nets
load_anchors

# The unit's registers keep their names through synthesis, so their median place stands
# for the unit. The metal revision ties are left out, since they move here.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_regs[./]} $name] && ![regexp $::revision_pattern $name]
      && [[$inst getMaster] isSequential] && [$inst isPlaced]} {
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] < 100} {
  error "spares: [llength $xs] placed registers of u_regs found, expected several hundred"
}
set middle [expr {[llength $xs] / 2}]
set point [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
puts [format "spares: rbd_apb_regs lies about %.1f %.1f um (median of %d registers)" \
  [microns [lindex $point 0]] [microns [lindex $point 1]] [llength $xs]]

# next free cluster number
set number 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_flop$} [$inst getName] -> taken]} {
    set number [expr {max($number, [scan $taken %d] + 1)}]
  }
}
set prefix [format "spare_%03d" $number]

# two cluster rows and a third for the metal revision ties
lassign [find_spot $point $::cluster_width 3] index left
lassign [build_cluster $prefix $index $left] area group

set ties {}
foreach inst [$block getInsts] {
  if {[regexp $::revision_pattern [plain_name $inst] -> bit]} {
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
puts [format "spares: %s apb %.2f %.2f, first on group %d, %.1f um2" $prefix [microns $left] \
  [microns [expr {$::row_y0 + $index * $::row_height}]] $group $area]

global_connect
