# Chip-flow SDC of the routed block for one mode, grade and corner
#
# The timer can't drop a mode's constraints once read, so each mode, grade and corner
# gets a session of its own. CHIP_SDC_MODE names the mode SDC, which takes the grade's
# values from the environment, CHIP_SDC_GRADES the grades in MHz that the result serves
# (140,150 for a mode that is the same in both), and the result goes to VIEWS_DIR as
# CHIP_SDC_STEM_MODE_CORNER.sdc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set chip_corner [lindex $::env(CORNERS) 0]
source [file join [file dirname [info script]] corner_parasitics.tcl]
read_corner_parasitics $chip_corner
set chip_views $::env(VIEWS_DIR)
file mkdir $chip_views

# Recorder
# A mode SDC runs in an interpreter of its own, where every SDC command is recorded
# with the top-level command of the file that issued it. Object queries return their
# own text, marked by \x01, and a budget against the mean clock arrival returns
# -clock CLOCK with the marker \x02CLOCK in place of a reference pin.
set chip_recorder_setup {
  set records {}
  set chunk 0
  set queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}
  set commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
    set_propagated_clock set_input_transition set_max_transition set_max_fanout set_max_capacitance}

  proc object_text {word} {
    if {[string index $word 0] eq "\x01"} {
      return [string range $word 1 end]
    }
    if {[string first "\x01" $word] >= 0} {
      error "a list of queries is not supported: $word"
    }
    if {[regexp {^[A-Za-z0-9_.?*/:\-]+$} $word]} {
      return $word
    }
    if {[string is list $word] && [llength $word] > 1} {
      set names [join $word]
      if {[llength $names] == [llength $word]} {
        return [list $names]
      }
    }
    return [list $word]
  }

  proc query {name args} {
    set words [lmap word $args {object_text $word}]
    return "\x01\[[join [list $name {*}$words]]\]"
  }

  proc record {name args} {
    lappend ::records [list $::chunk $name $args]
    return
  }

  foreach name $queries {
    interp alias {} $name {} query $name
  }
  foreach name $commands {
    interp alias {} $name {} record $name
  }

  # An unbraced bus index, as in scan_in[*], runs as a command; the timer hands it back
  # as text, and so does the recorder.
  rename unknown {}
  proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\*|[0-9]+(:[0-9]+)?)$} [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    error "invalid command name \"[lindex $args 0]\""
  }

  proc at_mean_arrival {clock} {
    return [list -clock $clock "\x02$clock"]
  }
  proc mean_clock_arrival {args} {
    error "mean_clock_arrival gives a number that a chip SDC can't keep; use at_mean_arrival"
  }

  # The sign-off helper is left out, since its one use here is at_mean_arrival.
  rename source real_source
  proc source {path} {
    if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
      return
    }
    error "a mode SDC may source nothing but the sign-off helper: $path"
  }
}

# Top-level commands and comment lines of a file, each as {kind first_line text}
proc sdc_chunks {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set chunks {}
  set pending ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$pending eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        lappend chunks [list blank $number $line]
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend chunks [list comment $number $line]
        continue
      }
      set first $number
      set pending $line
    } else {
      append pending \n $line
    }
    if {[info complete $pending\n]} {
      lappend chunks [list command $first $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "$path ends inside a command"
  }
  return $chunks
}

# Every SDC command of a mode file, as {chunk command args}, and the clocks whose mean
# arrival it asks for
proc record_sdc {path} {
  set chunks [sdc_chunks $path]
  set child [interp create]
  $child eval $::chip_recorder_setup
  set index 0
  foreach chunk $chunks {
    lassign $chunk kind line text
    if {$kind eq "command"} {
      $child eval [list set chunk $index]
      if {[catch {$child eval $text} message]} {
        interp delete $child
        error "[file tail $path]:$line: $message"
      }
    }
    incr index
  }
  set records [$child eval {set records}]
  interp delete $child
  set clocks {}
  foreach record $records {
    foreach word [lindex $record 2] {
      if {[string index $word 0] eq "\x02" && [string range $word 1 end] ni $clocks} {
        lappend clocks [string range $word 1 end]
      }
    }
  }
  return [list $chunks $records $clocks]
}

# The text of one recorded command. A delay against a clock's mean arrival becomes one
# against its port: inputs add the arrival, outputs take it off.
proc sdc_line {record arrivals} {
  lassign $record chunk command words
  set mean ""
  set kept {}
  foreach word $words {
    if {[string index $word 0] eq "\x02"} {
      set mean [string range $word 1 end]
    } else {
      lappend kept $word
    }
  }
  if {$mean ne ""} {
    if {$command ni {set_input_delay set_output_delay}} {
      error "$command can't take a budget against the mean clock arrival"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set shift [dict get $arrivals $mean]
    set words {}
    set after_clock 0
    set done 0
    foreach word $kept {
      if {!$done && !$after_clock && [string index $word 0] ne "\x01" && [string is double -strict $word]} {
        set word [format %.3f [expr {$word + $sign * $shift}]]
        set done 1
      }
      set after_clock [expr {$word eq "-clock"}]
      lappend words $word
    }
    if {!$done} {
      error "$command has no delay value: $kept"
    }
    set kept $words
  }
  set text $command
  foreach word $kept {
    if {[string index $word 0] eq "\x01"} {
      append text " " [string range $word 1 end]
    } elseif {[regexp {^[A-Za-z0-9_.?*/:\-]+$} $word]} {
      append text " " $word
    } else {
      append text " " [list $word]
    }
  }
  return $text
}

# Mean arrival of a clock at its rising-edge registers, from its own edge at the clock
# port, midway between the early and the late arrival. Macros and clock gates are no
# sinks of the tree and are left out.
proc mean_arrival {clock} {
  set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[sta::sta_to_db_inst $cell] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\([string map {. \\.} $clock] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0 - $edge}]
    incr count
  }
  if {!$count} {
    error "chip sdc: $clock reaches no register at $::chip_corner"
  }
  return [list [expr {$total / $count}] $count]
}

set mode_sdc $::env(CHIP_SDC_MODE)
set mode [file rootname [file tail $mode_sdc]]
lassign [record_sdc $mode_sdc] chunks records clocks

# Measurement
# The mode's constraints go to the timer with every budget against the bare clock,
# which leaves the clock arrivals as they are.
set zero {}
foreach clock $clocks {
  dict set zero $clock 0.0
}
set measure_sdc $::env(OBJECTS_DIR)/chip_$::env(CHIP_SDC_STEM)_${mode}_$chip_corner.measure.sdc
set channel [open $measure_sdc w]
foreach record $records {
  puts $channel [sdc_line $record $zero]
}
close $channel
read_sdc $measure_sdc
set_propagated_clock [all_clocks]
set arrivals {}
foreach clock $clocks {
  lassign [mean_arrival $clock] mean count
  dict set arrivals $clock [format %.3f $mean]
  puts [format "chip sdc: %s %s at %s, mean arrival %.6f ns over %d registers" $mode $clock $chip_corner $mean $count]
}

# Grade and core period
# The header names the grades that the file serves and the period of clk that it
# creates, so that a chip team can tell the files of the two grades apart at once.
set grades [split $::env(CHIP_SDC_GRADES) ,]
if {[llength $grades] == 1} {
  set grade_text "the [lindex $grades 0] MHz grade"
} else {
  set grade_text "both grades ([join $grades { and }] MHz)"
}
set clk_period ""
foreach record $records {
  lassign $record chunk command words
  set name [lsearch -exact $words -name]
  set period [lsearch -exact $words -period]
  if {$command eq "create_clock" && $name >= 0 && [lindex $words $name+1] eq "clk" && $period >= 0} {
    set clk_period [lindex $words $period+1]
  }
}
if {![string is double -strict $clk_period]} {
  error "chip sdc: [file tail $mode_sdc] creates no clock clk with a period"
}

# Chip SDC
# Comments above a command that leaves nothing in the file, such as a variable, stay
# with the next one that does. The note on the arrivals stands in place of those where
# the file first asks for a mean arrival.
set out [open $chip_views/$::env(CHIP_SDC_STEM)_${mode}_$chip_corner.sdc w]
puts $out "# Generated by make handoff (flow/chip_sdc.tcl) from constraints/[file tail $mode_sdc] at the $chip_corner corner"
puts $out "# Serves $grade_text, clk period $clk_period ns"
set comments {}
set blank 1
set noted 0
set valued 0
set index 0
foreach chunk $chunks {
  lassign $chunk kind line text
  if {$kind eq "blank"} {
    if {[llength $comments]} {
      lappend comments ""
    } elseif {!$blank} {
      puts $out ""
      set blank 1
    }
  } elseif {$kind eq "comment"} {
    lappend comments $text
  } else {
    set lines {}
    foreach record $records {
      if {[lindex $record 0] == $index} {
        lappend lines [sdc_line $record $arrivals]
      }
    }
    # The mode file's explanation above the first command that reads the configuration's
    # values speaks of the configuration. The chip SDC holds the values, so its label
    # stays and the explanation gives way to them.
    if {!$valued && [regexp {::env\(} $text]} {
      set valued 1
      set blanks [lsearch -exact -all $comments ""]
      set start [expr {[llength $blanks] ? [lindex $blanks end] + 1 : 0}]
      set group [lrange $comments $start end]
      set comments [lrange $comments 0 $start-1]
      if {[llength $group] && ![string match "*." [lindex $group 0]]} {
        lappend comments [lindex $group 0]
      }
      if {[llength $grades] != 1} {
        error "chip sdc: [file tail $mode_sdc] reads a grade's values but serves [join $grades { and }] MHz"
      }
      lappend comments \
        "# clk at $::env(CORE_PERIOD) ns ([lindex $grades 0] MHz grade) with $::env(CORE_SETUP_UNCERTAINTY) ns of setup uncertainty." \
        "# The bounds below that follow the core period hold $::env(CORE_PERIOD) ns as a number."
    }
    if {!$noted && [regexp {at_mean_arrival} $text]} {
      set noted 1
      set figures [join [lmap clock $clocks {format "%s %s ns" $clock [dict get $arrivals $clock]}] ", "]
      set comments [list \
        "# Port delays count from the clock ports. Each budget of the block's own constraints" \
        "# has the mean clock arrival at the registers added to an input delay and taken off" \
        "# an output delay, as measured on the routed block at the $chip_corner corner:" \
        "# $figures."]
      foreach comment $comments {
        puts $out $comment
      }
      set comments {}
      set blank 0
    }
    if {[llength $lines]} {
      foreach comment $comments {
        if {$comment eq ""} {
          if {!$blank} {
            puts $out ""
          }
          set blank 1
        } else {
          puts $out $comment
          set blank 0
        }
      }
      foreach text $lines {
        puts $out $text
      }
      set blank 0
      set comments {}
    }
  }
  incr index
}
close $out
