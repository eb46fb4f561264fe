# Static IR drop of the routed layout at slow_1p08V_125C, for the cancellation, shift and correlation workloads

package require json

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Limit and supply
# The limit is 2% per rail at 1.25 times the workload. The static solve is linear in the
# cell currents, so the drop at 1.25 times is the solved drop times 1.25.
set supply 1.08
set limit_pct [setting IR_LIMIT_PCT 2.0]
set scale [setting IR_SCALE 1.25]
set limit [expr {$limit_pct / 100.0 * $supply}]
set columns [setting IR_TILE_COLUMNS 8]
set rows [setting IR_TILE_ROWS 6]

set report_dir [file normalize $::env(REPORT_DIR)]
file mkdir $report_dir
set summary [open $report_dir/ir_report.txt w]

set misses 0
proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc judge {passed text} {
  if {!$passed} {
    incr ::misses
  }
  say [format "%-5s %s" [expr {$passed ? "ok" : "MISS"}] $text]
}

# Layout and slow-corner views
# The grid's resistances come from the technology LEF, since no set_layer_rc is given.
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

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $units}]
set core_y [expr {[$core yMin] / $units}]
set tile_width [expr {([$core xMax] - [$core xMin]) / $units / $columns}]
set tile_height [expr {([$core yMax] - [$core yMin]) / $units / $rows}]

# Supply taps
# With no source file the solver feeds each net at its block pins, which are the five
# TopMetal2 taps on the north edge. A net without them would be fed from an assumed bump
# array over the whole block, which reads far too low, so a missing tap is a miss.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set taps [expr {$bterm eq "NULL" ? 0 : [llength [$bterm getBPins]]}]
  judge [expr {$taps == 5}] "$net: $taps supply taps"
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}

# The timer holds one set of constraints, so it is cleared between workloads. That drops
# the parasitics too, so they are read again with each mode.
proc load_mode {mode} {
  sta::clear_sta
  read_spef $::env(SPEF_IN)
  read_sdc $::root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

proc flop_outputs {pattern {master sg13g2_*df*}} {
  set cells [get_cells -quiet -filter "ref_name =~ $master" $pattern]
  return [get_pins -quiet -of_objects $cells -filter "direction == output"]
}

proc macro_outputs {pattern} {
  set cells [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" $pattern]
  return [get_pins -quiet -of_objects $cells -filter "direction == output"]
}

# Every pin switches as in a simulation of the routed netlist, cut to the workload's
# window. The simulations have no cell delays, so glitches are left out.
proc simulated_activity {workload variable scope} {
  set file [setting $variable ""]
  if {$file eq "" || ![file exists $file]} {
    error "no VCD of the $workload window ($variable '$file')"
  }
  # Generated clocks get their periods first, which the reader compares with the VCD's.
  sta::update_generated_clks
  read_vcd -scope $scope $file
  with_output_to_variable text {report_activity_annotation}
  if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> missing]} {
    error "unreadable activity annotation report"
  }
  judge [expr {$missing <= 0.001 * ($annotated + $missing)}] \
    "$workload: $annotated pins annotated from [file tail [file dirname $file]]/[file tail $file], $missing without"
}

# Cancellation with every lane busy, the window of the power and IR check (FIGURE
# cancel_start_ns to cancel_end_ns of the workload bench), at the core clock of its run
proc cancel_activity {} {
  simulated_activity cancel CANCEL_VCD rbd_tb/dut
}

# Random chain data shifted at 100 MHz through the four staggered groups, from the scan
# bench's window (FIGURE shift_start_ns to shift_end_ns)
proc shift_activity {} {
  simulated_activity shift SHIFT_VCD rbd_scan_tb/dut
}

# First correlation pass (FIGURE pass_start_ns to pass_end_ns)
proc correlation_activity {} {
  simulated_activity correlation CORRELATION_VCD rbd_tb/dut
}

# Assigned shift rates, kept as a bound. Every scan flop output and scan_in gets 0.5
# transitions per 40 ns group period, and the shift-phase counter one per clk cycle. The
# wrappers hold the macros in test mode, and the shift run counts no macro access in its
# window, so the macro outputs stay still.
proc shift_bound_activity {} {
  # A generated clock has no period until the timer derives it.
  sta::update_generated_clks
  set period [get_property [get_clocks shift_clk0] period]
  if {$period < 1.0} {
    error "shift_clk0 has a period of $period ns"
  }
  set density [expr {0.5 / $period}]
  set_power_activity -input_ports [all_inputs -no_clocks] -density 0.0 -duty 0.0
  set_power_activity -input_ports [get_ports {rst_n apb_rst_n scan_en test_mode}] -density 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports scan_in[*]] -density $density
  set_power_activity -pins [flop_outputs * sg13g2_sdf*] -density $density
  set_power_activity -pins [flop_outputs * sg13g2_df*] -activity 1.0 -clock clk
  set_power_activity -pins [macro_outputs *] -density 0.0
}

# Worst drop, its place and the worst drop per tile of the core, from the solver's voltage
# at every instance supply pin
proc read_drops {file net} {
  set channel [open $file r]
  gets $channel header
  if {![string match "Instance,Terminal,Layer,*,Voltage" $header]} {
    close $channel
    error "unexpected voltage file header in $file: $header"
  }
  set worst -1.0
  set where {}
  set tiles {}
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage] || ![string is double -strict $x] || ![string is double -strict $y]} {
      close $channel
      error "unreadable line in $file: $line"
    }
    set drop [expr {$net eq "VDD" ? $::supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $instance $x $y $layer]
    }
    set column [expr {min($::columns - 1, max(0, int(($x - $::core_x) / $::tile_width)))}]
    set row [expr {min($::rows - 1, max(0, int(($y - $::core_y) / $::tile_height)))}]
    set key [list $column $row]
    if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
      dict set tiles $key $drop
    }
    incr count
  }
  close $channel
  if {!$count} {
    error "no instance voltages in $file"
  }
  return [list $worst $where $tiles $count]
}

proc write_table {file tiles title} {
  set lines [list $title [format "worst drop per tile in mV at 1x, %d x %d tiles of %.1f x %.1f um, north at the top,\
x and y of the tile's corner in um" $::columns $::rows $::tile_width $::tile_height]]
  set head [format "%8s" "y \\ x"]
  for {set column 0} {$column < $::columns} {incr column} {
    append head [format "%7.0f" [expr {$::core_x + $column * $::tile_width}]]
  }
  lappend lines $head
  for {set row [expr {$::rows - 1}]} {$row >= 0} {incr row -1} {
    set text [format "%8.0f" [expr {$::core_y + $row * $::tile_height}]]
    for {set column 0} {$column < $::columns} {incr column} {
      if {[dict exists $tiles [list $column $row]]} {
        append text [format "%7.1f" [expr {1000.0 * [dict get $tiles [list $column $row]]}]]
      } else {
        append text [format "%7s" -]
      }
    }
    lappend lines $text
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  return [join $lines \n]
}

# Pictures need the GUI, which runs the commands offscreen and closes.
proc save_map {net png} {
  set commands [list [list gui::set_heatmap IRDrop Net $net] [list gui::set_heatmap IRDrop ShowLegend 1] \
    [list gui::set_heatmap IRDrop rebuild]]
  foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Instances/StdCells/* Instances/Physical/* Misc/Regions} {
    lappend commands [list gui::set_display_controls $control visible false]
  }
  lappend commands [list gui::set_display_controls {Heat Maps/IR Drop} visible true]
  lappend commands [list save_image -width [setting IR_PICTURE_WIDTH 700] $png]
  file delete $png
  gui::show [join $commands \n] false
  if {![file exists $png]} {
    error "no picture written to $png"
  }
}

# One workload: power, then each rail's drop, table and picture. The bound is reported
# and not judged.
set results {}
proc run_workload {workload mode judged} {
  load_mode $mode
  if {$mode eq "func"} {
    say [format "clk period %.3f ns in %s" [get_property [get_clocks clk] period] $workload]
  }
  ${workload}_activity

  with_output_to_variable text {report_power -format json}
  set total [dict get [json::json2dict $text] Total total]
  set channel [open $::report_dir/${workload}_power.json w]
  puts $channel $text
  close $channel
  say [format "%s: %.1f mW in %s mode" $workload [expr {1000.0 * $total}] $mode]

  foreach net {VDD VSS} {
    set stem $::report_dir/${workload}_$net
    file delete $stem.csv
    set start [clock seconds]
    analyze_power_grid -net $net -voltage_file $stem.csv -error_file ${stem}_grid.txt
    lassign [read_drops $stem.csv $net] worst where tiles count
    say [write_table ${stem}_table.txt $tiles "$workload $net"]
    lassign $where instance x y layer
    set scaled [expr {$::scale * $worst}]
    set text [format "%s %s: worst drop %.1f mV (%.2f%%), %.1f mV (%.2f%%) at %.2fx, limit %.1f mV (%.1f%% of %.2f V),\
at (%.1f, %.1f) um on %s, %s, %d pins, %d s" $workload $net [expr {1000.0 * $worst}] [expr {100.0 * $worst / $::supply}] \
      [expr {1000.0 * $scaled}] [expr {100.0 * $scaled / $::supply}] $::scale [expr {1000.0 * $::limit}] $::limit_pct \
      $::supply $x $y $layer $instance $count [expr {[clock seconds] - $start}]]
    if {$judged} {
      judge [expr {$scaled <= $::limit}] $text
    } else {
      say "bound $text"
    }
    lappend ::results [list $workload $net $total $worst]
    save_map $net $stem.png
    say "      picture $stem.png"
  }
}

# The bound runs first, because its assigned rates leave the other pins to propagation and
# each simulated workload then overwrites every pin it annotates.
foreach {workload mode judged} {shift_bound shift 0 cancel func 1 shift shift 1 correlation func 1} {
  if {[catch {run_workload $workload $mode $judged} message]} {
    judge 0 "$workload: $message"
  }
}

# The heavier of the specification's two workloads is the one with the larger drop.
set heaviest {}
foreach result $results {
  lassign $result workload net total worst
  if {$workload ni {cancel shift}} {
    continue
  }
  if {$heaviest eq "" || $worst > [lindex $heaviest 3]} {
    set heaviest $result
  }
}
if {$heaviest eq ""} {
  judge 0 "no drop of the cancellation or shift workload"
} else {
  lassign $heaviest workload net total worst
  say [format "heavier workload: %s, %.1f mW, worst drop %.1f mV on %s, %.1f mV at %.2fx (limit %.1f mV)" \
    $workload [expr {1000.0 * $total}] [expr {1000.0 * $worst}] $net [expr {1000.0 * $::scale * $worst}] $::scale \
    [expr {1000.0 * $limit}]]
}

if {$misses} {
  say "ir maps: FAIL ($misses misses)"
  close $summary
  exit 1
}
say "ir maps: PASS"
close $summary
