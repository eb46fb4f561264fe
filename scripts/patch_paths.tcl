# Paths through the nets of a metal fix, one mode at one corner, loaded as sign-off loads it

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

proc load_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
  read_spef $::env(PATHS_SPEF)
  sta::set_path_divider /
}
load_parasitics

# Constraints as the slack check reads them: sourced from the checkout with the tree
# built, every real clock propagated, OCV with recovery, removal and gating checks
set ::clock_tree_built 1
set here [pwd]
cd $::env(PATHS_ROOT)
source $::env(PATHS_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask for arrivals while the SDC is read, and the timer then keeps each
# net's reduced model, so the parasitics are read once more after it.
load_parasitics
set_cmd_units -time ns -capacitance fF

# Patch nets
set stream [open $::env(PATHS_NETS)]
set patch [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set nets {}
foreach name $patch {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "patch paths: no net $name in the layout"
  }
  dict set nets $name $net
}

# A patch net without parasitics would time as a free wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
  error "patch paths: cannot read the parasitic annotation report: $annotation"
}
set bare {}
foreach name [string trim $names] {
  dict set bare [string map {\\ {}} $name] 1
}
dict for {name net} $nets {
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] < 2} {
    continue
  }
  foreach pin $pins {
    if {[dict exists $bare [string map {\\ {}} [get_full_name $pin]]]} {
      record unannotated $name
      break
    }
  }
}

proc name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  return [get_full_name $object]
}

# Worst path through the net on each side, or what stands in its place
proc through {name net side} {
  set ends [find_timing_paths -through $net -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    set loose [find_timing_paths -through $net -path_delay $side -unconstrained -group_path_count 1 \
      -endpoint_path_count 1]
    set kind [expr {[llength $loose] ? "unconstrained" : "none"}]
    record path $name $side $kind - - - - - -
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  record path $name $side timed [format %.4f [get_property $worst slack]] [$worst check_role] \
    [name [get_property $worst startpoint_clock]] [name [get_property $worst endpoint_clock]] \
    [name [get_property $worst startpoint]] [name [get_property $worst endpoint]]
}

proc slew {pin} {
  return [format %.4f [get_property $pin slew_max]]
}

# Liberty's slew and load checks on the net, as the mode's SDC sets no limit of its own
proc liberty_check {net kind} {
  sta::redirect_string_begin
  report_check_types -$kind -net $net -max_count 1 -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      return [list $pin $limit $value $slack]
    }
  }
  return {- - - -}
}

dict for {name net} $nets {
  through $name $net max
  through $name $net min

  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    }
  }
  if {![llength $drivers]} {
    record driver $name - - - -
  }
  foreach driver $drivers {
    set cell -
    if {![$driver is_top_level_port]} {
      set cell [get_name [get_property [$driver instance] liberty_cell]]
    }
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    record driver $name [name $driver] $cell [slew $driver] [format %.4f $load]
  }
  set worst_pin -
  set worst_slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin slew_max] > $worst_slew} {
      set worst_slew [get_property $pin slew_max]
      set worst_pin [name $pin]
    }
  }
  record worst_slew $name $worst_pin [format %.4f $worst_slew]
  record liberty_slew $name {*}[liberty_check $net max_slew]
  record liberty_capacitance $name {*}[liberty_check $net max_capacitance]
}

# Worst setup and hold of the whole session, for the comparison with sign-off
foreach {side roles} {max {setup {output setup}} min {hold {output hold}}} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] ni $roles} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < $worst} {
      set worst [get_property $end slack]
    }
  }
  if {$worst eq ""} {
    error "patch paths: no $side endpoint"
  }
  record total $side [format %.6f $worst]
}

record end
close $out
puts "patch paths: $mode done"
