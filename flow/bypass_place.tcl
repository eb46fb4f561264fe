# Bypass multiplexers and data-out registers at the macro output pins

# Global placement pulls the multiplexer that each A_DOUT feeds towards the readers of its
# data-out register, often a long way off, and the macro then drives that wire through a
# buffer, which cost the read path up to 1.2 ns. So each bit's cells from A_DOUT to the
# register, the register itself and the bypass gates that feed only that bit go just
# below its pin (all pins lie on the macro's bottom edge), a row apart by level. The
# register's output then carries the long wire. Detailed placement legalizes them from
# there, and the combinational cells are held through the flow's repairs.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc place_below {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
}

set moved 0
set outputs 0
set registers 0
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  set bottom [[$macro getBBox] yMin]
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]

    # forward from the pin to the data-out register
    set path [dict create]
    set front [list [$iterm getNet]]
    for {set level 2} {[llength $front] && $level < 12} {incr level} {
      set next {}
      foreach net $front {
        foreach sink [$net getITerms] {
          set target [$sink getInst]
          if {![$sink isInputSignal] || [$target isBlock] || [$target getPlacementStatus] ne "PLACED"
              || [dict exists $path [$target getName]]} {
            continue
          }
          place_below $target $x [expr {$bottom - $level * $row_height}]
          dict set path [$target getName] $target
          incr moved
          if {[[$target getMaster] isSequential]} {
            incr registers
          } else {
            $target setDoNotTouch 1
            lappend next {*}[outputs_of $target]
          }
        }
      }
      set front $next
    }

    # back from the path through gates that feed nothing else: the bypass word's bit
    set side [expr {$x + 4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    for {set round 0} {$round < 3} {incr round} {
      set added {}
      dict for {name cell} $path {
        if {[[$cell getMaster] isSequential]} {
          continue
        }
        foreach input [$cell getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set driver [[$input getNet] getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set source [$driver getInst]
          if {[dict exists $path [$source getName]] || [$source isBlock] || [[$source getMaster] isSequential]
              || [$source getPlacementStatus] ne "PLACED"} {
            continue
          }
          set private 1
          foreach net [outputs_of $source] {
            foreach sink [$net getITerms] {
              if {[$sink isInputSignal] && ![dict exists $path [[$sink getInst] getName]]} {
                set private 0
              }
            }
          }
          if {$private} {
            lappend added $source
          }
        }
      }
      if {[llength $added] == 0} {
        break
      }
      foreach source $added {
        place_below $source $side [expr {$bottom - (3 + $round) * $row_height}]
        dict set path [$source getName] $source
        incr moved
      }
    }
  }
}
if {$outputs != 6 * 48 + 4 * 32 || $registers != $outputs} {
  error "bypass place: $outputs macro data outputs and $registers data-out registers found, expected 416 of each"
}
puts "bypass place: $moved cells moved to the data outputs of the macros, $registers of them registers"
