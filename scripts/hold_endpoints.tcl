# Hold paths of one mode at the fast corner, one line per endpoint, with the shift group
# of both clock pins

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(HOLD_MODE)
set slack_limit [expr {[info exists ::env(HOLD_SLACK_LIMIT)] ? $::env(HOLD_SLACK_LIMIT) : 1.0}]

# Layout and fast-corner views
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# Shift group of a clock pin, found by walking the clock net back to a group gate or
# to the test clock mux, which clocks the APB registers
array set group_of_net {}
proc clock_group {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {[info exists ::group_of_net($name)]} {
    return $::group_of_net($name)
  }
  set group none
  foreach bterm [$net getBTerms] {
    set group port_[$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {gen_group\\?\[(\d)\\?\]\.u_gate\.u_cell$} [$inst getName] -> index]} {
      set group group$index
    } elseif {[regexp {u_apb_mux\.u_cell$} [$inst getName]]} {
      set group apb
    } else {
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set group [clock_group $input]
          break
        }
      }
    }
  }
  set ::group_of_net($name) $group
  return $group
}

proc pin_group {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return none
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return port
  }
  return [clock_group $iterm]
}

proc pin_cell {pin} {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [list port $name]
  }
  return [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
}

set out [open $::env(HOLD_OUT) w]
fconfigure $out -buffersize 1000000
puts $out [join {mode endpoint end_cell end_pin end_group startpoint start_cell start_group slack_ns launch_clock_ns capture_clock_ns hold_time_ns crpr_ns data_delay_ns data_cells} \t]

set count 0
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit]
foreach path $paths {
  if {![$path is_check] && ![$path is_output_delay]} {
    continue
  }
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  lassign [pin_cell $end] end_cell end_pin
  lassign [pin_cell $start] start_cell start_pin
  set end_group [pin_group [get_property $path endpoint_clock_pin]]

  # A register's path starts at its output, so its clock pin gives the launch
  if {$start_cell eq "port"} {
    set start_group port
    set launch 0.0
  } else {
    set start_clock [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    if {[llength $start_clock] == 1} {
      set start_group [pin_group $start_clock]
      set launch [get_property $start_clock arrival_min_rise]
    } else {
      set start_group [pin_group $start]
      set launch [get_property $start arrival_min_rise]
    }
  }
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set capture [sta::time_sta_ui [$path target_clk_delay]]
  set cells [expr {([llength [get_property $path points]] - 2) / 2}]
  puts $out [join [list $mode [get_full_name $end] $end_cell $end_pin $end_group [get_full_name $start] $start_cell $start_group \
    [format %.4f [get_property $path slack]] [format %.4f $launch] [format %.4f $capture] \
    [format %.4f [sta::time_sta_ui [$path margin]]] [format %.4f [sta::time_sta_ui [$path check_crpr]]] \
    [format %.4f [expr {$arrival - $launch}]] $cells] \t]
  incr count
}
close $out
puts "hold endpoints: $mode, $count endpoints under $slack_limit ns, worst [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
if {$count == 0} {
  puts "hold endpoints: FAIL, no hold path found in $mode"
  exit 1
}
