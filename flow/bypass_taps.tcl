# Bypass taps on the macro side of the hold delay

# Hold repair puts its delay cells on the branch to a macro input, after the fork where
# the wrapper's bypass logic taps the same signal, so capture never sees them. Each tap
# load moves from the fork onto the net at the macro pin, which leaves the delay on the
# stem of the tap. The chain is the same signal through non-inverting cells, so the
# function stays as it is; the tap only adds its input load to the delayed net.
set block [ord::get_db_block]
# The script runs before and after repair, so the rewired nets and the inverter names
# carry over from the first run.
if {![info exists ::rewired_nets]} {
  set ::rewired_nets {}
  set ::tap_inverter_index 0
}

proc is_delay_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A tap is a cell whose fan-out ends only on the wrapper's data-out flops, within a few
# levels: the bypass word's XOR gates, the multiplexer and the buffers that repair put
# between them.
proc is_tap {inst wrapper} {
  set seen [dict create]
  set front [list $inst]
  for {set level 0} {$level < 16 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      if {[dict exists $seen [$cell getName]]} {
        continue
      }
      dict set seen [$cell getName] 1
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          return 0
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set target [$load getInst]
          set master [$target getMaster]
          if {[$target isBlock]} {
            return 0
          }
          if {[$master isSequential]} {
            if {![regexp "^${wrapper}\[./\]dout\\\[\[0-9\]+\\\]" [string map {\\ {}} [$target getName]]]
                || [[$load getMTerm] getName] ne "D"} {
              return 0
            }
            continue
          }
          lappend next $target
        }
      }
    }
    set front $next
  }
  return [expr {[llength $front] == 0}]
}

set moved 0
set inverters 0
set left 0
set pins 0
set ::tap_fanout 8
set ::tap_reach 60.0
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  if {![regexp {^(.*)[./]u_macro$} [string map {\\ {}} [$macro getName]] -> wrapper]} {
    error "bypass taps: macro [$macro getName] is not a wrapper's u_macro"
  }
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_(WEN|REN|ADDR|DIN|BM)(\[|$)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} {
      continue
    }
    incr pins

    # Back through delay cells and inverters to the net that the bypass taps. Behind an
    # odd number of inverters the tap reads the complement of the pin, so it moves onto
    # the pin's net through an inverter of its own, beside the tap, on the bypass side.
    set net $pin_net
    set chain {}
    set inverted 0
    set taps {}
    for {set depth 0} {$depth < 16} {incr depth} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[$load getInst] isBlock] && [is_tap [$load getInst] $wrapper]} {
          lappend taps $load
        }
      }
      if {[llength $taps] > 0} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[is_inverter $cell]} {
        set inverted [expr {!$inverted}]
      } elseif {![is_delay_cell $cell]} {
        break
      }
      lappend chain $cell
      set net [input_net $cell]
    }
    if {[llength $taps] == 0 || [llength $chain] == 0} {
      continue
    }
    # Guards: the kit's fanout limit on the net at the pin, and no long wire from the
    # delay cell, which would break the pin's slew limit. Taps left behind are counted
    # in the chain note.
    set loads 0
    foreach load [$pin_net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set far 0
    set pin_box [$iterm getBBox]
    foreach load $taps {
      lassign [[$load getInst] getLocation] cx cy
      if {abs($cx - [$pin_box xMin]) + abs($cy - [$pin_box yMin]) > [ord::microns_to_dbu $::tap_reach]} {
        set far 1
      }
    }
    if {$far || $loads + ($inverted ? 1 : [llength $taps]) > $::tap_fanout} {
      incr left
      continue
    }
    set tap_net $pin_net
    if {$inverted} {
      set name "bypass_tap_inverter_$::tap_inverter_index"
      incr ::tap_inverter_index
      set tap_net [odb::dbNet_create $block $name]
      set inverter [odb::dbInst_create $block $inverter_master "${name}_cell"]
      lassign [[lindex $taps 0] getInst] tap_cell
      $inverter setLocation {*}[$tap_cell getLocation]
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $pin_net
      [$inverter findITerm Y] connect $tap_net
      incr inverters
    }
    foreach load $taps {
      $load disconnect
      $load connect $tap_net
      incr moved
    }
    lappend ::rewired_nets $pin_net $net
    puts "bypass taps: [$macro getName] [[$iterm getMTerm] getName], [llength $taps] tap(s) moved past [llength $chain] cell(s)"
  }
}
puts "bypass taps: $moved tap loads moved onto the macro side of the delay, $inverters of them through an inverter of their own, $left pins left by the fanout or distance guard, $pins functional macro pins seen"
