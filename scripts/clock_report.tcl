# Clock insertion, skew and macro clock offsets of a routed layout at the slow corner

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Limits
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set mux_distance_limit [setting CLOCK_MUX_DISTANCE 20.0]
set lead_low [setting MACRO_LEAD_LOW 0.15]
set lead_high [setting MACRO_LEAD_HIGH 0.45]

# One mode a session, since the timer keeps part of a mode's constraints after clear_sta
set mode $::env(CLOCK_MODE)
if {$mode ni {func shift}} {
  puts "clock report: FAIL, no mode '$mode'"
  exit 1
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/clock_report_$mode.txt w]
set table [open $report_dir/clock_arrivals_$mode.tsv w]
puts $table "mode\tclock\tpin\tarrival_ns"

set misses 0
proc say {text} {
  puts $text
  puts $::summary $text
}

proc judge {passed text} {
  if {!$passed} {
    incr ::misses
  }
  say [format "%-5s %s" [expr {$passed ? "ok" : "MISS"}] $text]
}

# Layout and slow-corner views
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(DEF_IN)
say "layout $::env(DEF_IN)"
say "parasitics $::env(SPEF_IN)"

proc load_mode {mode} {
  read_spef $::env(SPEF_IN)
  read_sdc $::root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # A driver without parasitics times as if its wire were free. Only one that drives
  # nothing is allowed.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $text -> count names partial]} {
    error "clock report: unreadable parasitic annotation report"
  }
  set bare {}
  set loose {}
  foreach name [string trim $names] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend loose $name
    } else {
      lappend bare $name
    }
  }
  judge [expr {![llength $bare] && $partial == 0}] \
    "$mode: parasitics on every loaded driver ([llength $bare] without, $partial partly)"
  if {[llength $loose]} {
    say "note  $mode: [llength $loose] drivers load nothing and have no wire: [lsort $loose]"
  }
}

# Late rising arrivals at a clock pin, by clock, from that clock's own edge. The late
# arrival carries the constraints' 5% derate, so insertion is judged with OCV.
proc rising_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r -?[0-9.]+:(-?[0-9.]+)} $text] {
    set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
    dict set found $clock [expr {$late - $edge}]
  }
  return $found
}

# Register arrivals by clock, without clock gates and macros
proc register_arrivals {mode} {
  set found {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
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
    set arrivals [rising_arrivals $pin]
    if {![dict size $arrivals]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock time} $arrivals {
      dict lappend found $clock [list $time [get_full_name $pin]]
      puts $::table [format "%s\t%s\t%s\t%.4f" $mode $clock [get_full_name $pin] $time]
    }
  }
  judge [expr {![llength $unclocked]}] "$mode: every register has a rising clock ([llength $unclocked] without)"
  foreach pin [lrange [lsort $unclocked] 0 9] {
    say "      unclocked $pin"
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc times_of {sinks} {
  return [lmap sink $sinks {lindex $sink 0}]
}

# Insertion is judged at the registers. Skew is judged over the registers and the
# domain's other clock sinks, which for clk are the SRAM clock pins.
proc judge_domain {mode clock arrivals {other_sinks {}}} {
  if {![dict exists $arrivals $clock]} {
    judge 0 "$mode $clock: no register measured"
    return
  }
  set times [times_of [dict get $arrivals $clock]]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  say [format "      %-6s %-10s %5d registers, arrival %.3f to %.3f ns, mean %.3f ns" \
    $mode $clock [llength $times] $low $high [mean $times]]
  judge [expr {$high <= $::insertion_limit}] \
    [format "%s %s: insertion %.3f ns (limit %.3f)" $mode $clock $high $::insertion_limit]
  set sinks [concat $times [times_of $other_sinks]]
  set skew [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]
  set counted [expr {[llength $other_sinks] ? " over [llength $times] registers and [llength $other_sinks] macro clock pins" : ""}]
  judge [expr {$skew <= $::skew_limit}] \
    [format "%s %s: skew %.3f ns%s (limit %.3f)" $mode $clock $skew $counted $::skew_limit]
}

load_mode $mode
if {$mode eq "func"} {

# Function
set arrivals [register_arrivals func]

# Macros early
# The SRAM clock pins belong about 0.3 ns ahead of the registers' mean and inside the
# skew window, so a lead outside 0.15 to 0.45 ns is a miss.
set macro_sinks {}
if {[dict exists $arrivals clk]} {
  set register_mean [mean [times_of [dict get $arrivals clk]]]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  if {![llength $macros]} {
    judge 0 "func: no SRAM macro found"
  }
  foreach macro $macros {
    set name [get_full_name $macro]
    set pin [get_pins -of_objects $macro -filter "name == A_CLK"]
    set macro_arrival [rising_arrivals $pin]
    if {![dict exists $macro_arrival clk]} {
      judge 0 "func $name: no clk arrival at A_CLK"
      continue
    }
    set arrival [dict get $macro_arrival clk]
    set offset [expr {$arrival - $register_mean}]
    lappend macro_sinks [list $arrival [get_full_name $pin]]
    puts $table [format "func\tclk\t%s\t%.4f" [get_full_name $pin] $arrival]
    judge [expr {$offset <= -$::lead_low && $offset >= -$::lead_high}] [format "func %s: A_CLK at %.3f ns, %+.3f ns from the register mean" \
      $name $arrival $offset]
  }
}

judge_domain func clk $arrivals $macro_sinks
judge_domain func apb_clk $arrivals

# Window of clk from the earliest macro clock pin to the latest register
if {[llength $macro_sinks] && [dict exists $arrivals clk]} {
  lassign [lindex [lsort -real -index 0 $macro_sinks] 0] first first_pin
  lassign [lindex [lsort -real -index 0 [dict get $arrivals clk]] end] last last_pin
  say [format "window func clk: %.3f ns at %s to %.3f ns at %s, %.3f ns (skew limit %.3f)" \
    $first $first_pin $last $last_pin [expr {$last - $first}] $skew_limit]
}

}
if {$mode eq "shift"} {

# Shift
set arrivals [register_arrivals shift]
foreach clock {clk shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
  judge_domain shift $clock $arrivals
}

# APB test clock mux beside group 3's gate
# Beside is taken as within about five rows (20 um) of the gate, centre to centre.
set mux [get_cells u_test_clock*u_apb_mux*]
set gate_pin [get_property [get_clocks shift_clk3] sources]
if {[llength $mux] != 1 || [llength $gate_pin] != 1} {
  judge 0 "shift: test clock mux or group 3 gate not found ([llength $mux] muxes, [llength $gate_pin] gate pins)"
} else {
  set gate [$gate_pin instance]
  set centres {}
  foreach cell [list $mux $gate] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $centres mux_x mux_y gate_x gate_y
  set distance [ord::dbu_to_microns [expr {abs($mux_x - $gate_x) + abs($mux_y - $gate_y)}]]
  set mux_output [get_pins -of_objects $mux -filter "direction == output"]
  set lag [expr {[dict get [rising_arrivals $mux_output] shift_clk3] - [dict get [rising_arrivals $gate_pin] shift_clk3]}]
  judge [expr {$distance <= $mux_distance_limit}] [format \
    "shift: test clock mux %s at %.1f um from %s, %.3f ns behind its output (limit %.1f um)" \
    [get_full_name $mux] $distance [get_full_name $gate] $lag $mux_distance_limit]
}

}

close $table
if {$misses} {
  say "clock report $mode: FAIL ($misses misses)"
  close $summary
  exit 1
}
say "clock report $mode: PASS"
close $summary
