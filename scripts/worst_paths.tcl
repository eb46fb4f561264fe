# Worst paths of one mode at one corner, on the routed layout with sign-off's parasitics

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(PATHS_MODE)
set out [open $::env(PATHS_OUT) w]
fconfigure $out -buffersize 1000000

proc record {args} {
  puts $::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

# Layout and the corner's views
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach library $::env(PATHS_LIBERTY) {
  read_liberty $library
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# Constraints as the slack check reads them: after the parasitics, with the tree built,
# and every real clock propagated
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_cmd_units -time ns

# A net without parasitics would time as a free wire. Only a driver that loads nothing,
# such as a spare cell's open output, may have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
  error "worst paths: cannot read the parasitic annotation report: $annotation"
}
set unannotated $partial
foreach name [string trim $names] {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unannotated
  }
}
record annotation $unannotated
foreach clock [all_clocks] {
  record clock [get_name $clock] [format %.4f [get_property $clock period]]
}

proc name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  return [get_full_name $object]
}

# One line per path, then its stages: pin, cell and arrival. Recovery and removal checks are left out, since they are reported apart.
proc write_paths {class ends count} {
  set rank 0
  foreach end $ends {
    if {$rank >= $count} {
      break
    }
    set role [$end check_role]
    if {$role in {recovery removal}} {
      continue
    }
    incr rank
    set launch [name [get_property $end startpoint_clock]]
    set capture [name [get_property $end endpoint_clock]]
    record path $class $rank [format %.4f [get_property $end slack]] $launch $capture \
      [name [get_property $end startpoint]] [name [get_property $end endpoint]] $role
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell -
      if {![$pin is_top_level_port]} {
        set cell [get_name [get_property [$pin instance] liberty_cell]]
      }
      record stage $class $rank [name $pin] $cell [format %.4f [get_property $point arrival]]
    }
  }
}

proc paths {side args} {
  return [find_timing_paths -path_delay $side -endpoint_path_count 1 -sort_by_slack {*}$args]
}

# Totals over every endpoint, each at its worst path
if {[info exists ::env(PATHS_TOTALS)] && $::env(PATHS_TOTALS)} {
  foreach side {max min} {
    set worst {}
    foreach end [paths $side -group_path_count 100000000] {
      if {[$end check_role] in {recovery removal}} {
        continue
      }
      set endpoint [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
      }
    }
    set slacks [dict values $worst]
    if {[llength $slacks] == 0} {
      error "worst paths: no $side endpoint"
    }
    set negative [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min(0.0, $slack)} }]]
    record total $side [format %.6f [tcl::mathfunc::min {*}$slacks]] [format %.6f $negative] [llength $slacks]
  }
  close $out
  puts "worst paths: $mode totals done"
  exit 0
}

# Worst setup and hold of the session
write_paths setup [paths max -group_path_count 40] 10
write_paths hold [paths min -group_path_count 40] 10

# Hold of the three classes that release 1.0 left within 2% of their period: the SRAM
# data, mask and address pins, the APB inputs, and scan_en into the scan enables
set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "direction == input"] {
  if {[regexp {/A_(DIN|BM|ADDR)\[} [get_full_name $pin]]} {
    lappend macro_inputs $pin
  }
}
if {![llength $macro_inputs]} {
  error "worst paths: no SRAM data, mask or address pin"
}
write_paths "class macro inputs" [paths min -to $macro_inputs -group_path_count 1] 1
if {$mode ne "shift"} {
  write_paths "class apb inputs" [paths min -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] -group_path_count 1] 1
} else {
  write_paths "class scan enable" [paths min -from [get_ports scan_en] -group_path_count 1] 1
}

# Shift groups: the clock that reaches each register, then the worst hold between
# every ordered pair of distinct clocks
if {$mode eq "shift"} {
  foreach pin [all_registers -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    record member [get_full_name [$pin instance]] [get_full_name $pin] [join $clocks ,]
  }
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} {
        continue
      }
      set ends [paths min -from $launch -to $capture -group_path_count 100000]
      set class "cross [get_name $launch] [get_name $capture]"
      record pair [get_name $launch] [get_name $capture] [llength $ends]
      write_paths $class $ends 3
    }
  }
}

close $out
puts "worst paths: $mode done"
