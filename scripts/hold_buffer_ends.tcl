# Register and macro pins that each hold buffer of a layout delays
#
# Counts the cells as scripts/hold_share.tcl does (hold repair's holdN cells and every
# delay cell), and follows each one's output through further such cells and through
# up to four levels of logic to the sequential pins and output ports that it reaches.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] \
    || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] \
    || [regexp {^sg13g2_(s?dfr|dl[hl]|sdf|slgcp|lgcp)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sequential pins and ports behind a net, through hold cells and a few levels of logic
proc ends_of {net depth} {
  set result {}
  foreach bterm [$net getBTerms] {
    lappend result port/[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[is_sequential $inst]} {
      lappend result $name
    } elseif {[is_hold_cell $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend result {*}[ends_of $next $depth]
      }
    } elseif {$depth < 4} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend result {*}[lmap end [ends_of $next [expr {$depth + 1}]] {string cat "~" [string trimleft $end ~]}]
      }
    }
  }
  return [lsort -unique $result]
}

# First driver ahead of a chain of hold cells
proc driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return port/[$bterm getName]
    }
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
        if {[is_hold_cell $driver]} {
          return [driver_of $driver]
        }
        return [$driver getName]/[[$source getMTerm] getName]
      }
    }
  }
  return none
}

set out [open $::env(HOLD_BUFFERS_OUT) w]
fconfigure $out -buffersize 1000000
puts $out [join {cell master area_um2 driver ends} \t]
set count 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set net [output_net $inst]
  set ends [expr {$net eq "NULL" ? {} : [ends_of $net 0]}]
  puts $out [join [list [$inst getName] [$master getName] [format %.3f $area] [driver_of $inst] [join $ends " "]] \t]
  incr count
}
close $out
puts "hold buffer ends: $count cells in $::env(DEF_IN)"
if {$count == 0} {
  puts "hold buffer ends: FAIL, no hold cell found"
  exit 1
}
