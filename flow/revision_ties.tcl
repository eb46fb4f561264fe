# Metal revision ties: the four tie cells of ID[11:8] stay as synthesized

# The floorplan's tie repair gives every tie load a cell of its own and deletes the
# original, which would lose the cells that a metal fix rewires, so they are held first.
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_regs[./]g_metal_rev\[[0-9]+\][./]u_bit[./]u_cell$} $name]} {
    $inst setDoNotTouch 1
    incr found
  }
}
if {$found != 4} {
  error "revision ties: $found metal revision tie cells found, expected 4"
}
puts "revision ties: 4 tie cells held through the tie repair"
