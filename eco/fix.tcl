# Metal revision 1: FLAGS bit 4 (result queue full) and ID metal revision 1, from spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ::touched [dict create]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "fix: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "fix: no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# A base pin must be where the plan found it, or the plan no longer fits this database.
proc expect {inst_name master pin net_name} {
  set inst [find_inst $inst_name]
  if {[[$inst getMaster] getName] ne $master} {
    error "fix: $inst_name is [[$inst getMaster] getName], expected $master"
  }
  if {[pin_net $inst_name $pin] ne $net_name} {
    error "fix: $inst_name/$pin is on [pin_net $inst_name $pin], expected $net_name"
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "fix: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# Each move marks the pin's old and new nets as touched, so that only they are rerouted.
proc connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  dict set ::touched $net_name 1
  puts "fix: $inst_name/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> $net_name"
}

proc fanout {net_name} {
  set count 0
  foreach iterm [[find_net $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Base nets that the patch taps
expect _043978_ sg13g2_nor2_1 Y _001743_
expect _062046_ sg13g2_nand2_1 Y _019815_
expect _044273_ sg13g2_inv_1 Y _002038_
expect _044023_ sg13g2_o21ai_1 A1 net15020
expect _044025_ sg13g2_o21ai_1 A2 _001788_
expect {u_regs.response_data\[4\]$_DFFE_PP_} sg13g2_sdfrbpq_1 D _001790_
expect _042876_ sg13g2_inv_2 Y _000641_
expect _045027_ sg13g2_nand2_1 Y _002796_
expect {u_tone_input.err_valid$_DFFE_PP0P_} sg13g2_sdfrbpq_1 Q u_tone_input.err_valid
expect rebuffer10637 sg13g2_buf_2 X net10637
expect _061908_ sg13g2_a22oi_1 A1 _001743_
expect _061908_ sg13g2_a22oi_1 A2 _002100_
expect _044333_ sg13g2_nand2_1 Y _002102_
expect _052537_ sg13g2_a22oi_1 A2 _002078_
expect {u_regs.g_metal_rev\[0\].u_bit.u_cell} sg13g2_tielo L_LO _002078_

# ID metal revision 1
# Bit 8 of the ID read mux leaves its own tie-low cell for the tie-high of spare_006.
connect _052537_ A2 spare_006_high

# FLAGS write range 4:0
# The range check's FLAGS term is A1 & A2 of _061908_: the FLAGS index and _002100_,
# held_high | held_data[7:4]. A2 takes _002102_, held_high | held_data[7:5], which the
# SCALE checks already use. The gate's other term belongs to another register and
# stays as it is, since A2 counts only together with the FLAGS index.
connect _061908_ A2 _002102_

# Clear of bit 4, in spare_007 beside the FLAGS write decode
# _019815_ is low on a FLAGS write, _002038_ is ~held_data[4], so the NOR is the clear.
new_net eco1_flag4_clear
connect spare_007_nor0 A _002038_
connect spare_007_nor0 B _019815_
connect spare_007_nor0 Y eco1_flag4_clear

new_net eco1_flag4_clear_east
connect spare_007_buf0 A eco1_flag4_clear
connect spare_007_buf0 X eco1_flag4_clear_east

# Event, in spare_010 where the queue's nets meet
# _000641_ is ~full and _002796_ is rrec_valid | brec_valid, so the second NOR is
# full & (rrec_valid | brec_valid | erec_valid).
new_net eco1_no_record
connect spare_010_nor0 A _002796_
connect spare_010_nor0 B u_tone_input.err_valid
connect spare_010_nor0 Y eco1_no_record

new_net eco1_queue_stalled
connect spare_010_nor1 A _000641_
connect spare_010_nor1 B eco1_no_record
connect spare_010_nor1 Y eco1_queue_stalled

# Next state of bit 4: (flag & ~clear) | event
new_net eco1_flag4_keep
connect spare_010_inv0 A eco1_flag4_clear_east
connect spare_010_inv0 Y eco1_flag4_keep

new_net eco1_flag4_next_n
connect spare_010_aoi0 A1 spare_010_q
connect spare_010_aoi0 A2 eco1_flag4_keep
connect spare_010_aoi0 B1 eco1_queue_stalled
connect spare_010_aoi0 Y eco1_flag4_next_n

new_net eco1_flag4_next
connect spare_010_inv1 A eco1_flag4_next_n
connect spare_010_inv1 Y eco1_flag4_next

# The flag's flop keeps its chain place and clock branch, and takes the core reset
# from a branch beside it with room for one more load.
connect spare_010_flop D eco1_flag4_next
connect spare_010_flop RESET_B net10637

# Read path of bit 4
# net15020 carries the read terms of bit 4 into the gate that ANDs them with the
# mapped decode; the flag joins them for a FLAGS read (_001743_, index 3).
new_net eco1_flag4_west
connect spare_010_buf0 A spare_010_q
connect spare_010_buf0 X eco1_flag4_west

new_net eco1_read4_n
connect spare_007_aoi0 A1 eco1_flag4_west
connect spare_007_aoi0 A2 _001743_
connect spare_007_aoi0 B1 net15020
connect spare_007_aoi0 Y eco1_read4_n

new_net eco1_read4
connect spare_007_inv0 A eco1_read4_n
connect spare_007_inv0 Y eco1_read4
connect _044023_ A1 eco1_read4

# Loads of the tapped nets, against the kit's fanout limit of 8
set fanout_limit 8
foreach net_name [lsort [dict keys $::touched]] {
  set count [fanout $net_name]
  puts [format "fix: %-28s %d loads" $net_name $count]
  if {$count > $fanout_limit} {
    error "fix: $net_name has $count loads, over $fanout_limit"
  }
}

# Nets whose pins moved lose their wires and are routed again.
set touched_file $::env(RESULTS_DIR)/eco1_touched.txt
set stream [open $touched_file w]
foreach net_name [lsort [dict keys $::touched]] {
  set net [find_net $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream $net_name
}
close $stream
puts "fix: [dict size $::touched] nets touched, listed in $touched_file"

write_db $::env(RESULTS_DIR)/6_eco1_edit.odb
write_verilog $::env(RESULTS_DIR)/6_eco1_edit.v
