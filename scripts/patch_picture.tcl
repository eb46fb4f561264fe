# Picture of the fixed layout with the metal fix's cells and nets marked

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $srams/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The patch: every touched net but the spare clusters' ties, and the cells on them
set stream [open $::env(PICTURE_TOUCHED)]
set nets {}
foreach name [split [string trim [read $stream]] "\n"] {
  if {[regexp {^spare_[0-9]+_(low[0-9]|high)$} $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch picture: no net $name"
  }
  lappend nets $name
}
close $stream
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact $nets [$net getName]] >= 0} {
        lappend cells [$inst getName]
        break
      }
    }
  }
}
if {[llength $cells] == 0} {
  error "patch picture: no spare cell on the patch's nets"
}
puts "patch picture: [llength $nets] nets, [llength $cells] spare cells"

# Close-up: the spare cells' extent with a margin
set margin [ord::microns_to_dbu 40.0]
set xs {}
set ys {}
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]

# Other nets and cells are hidden. Patch nets are highlighted in one colour, their
# spare cells in another. Display controls need the GUI, which runs offscreen.
set commands {}
foreach kind {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
  lappend commands [list gui::set_display_controls "Nets/$kind" visible false]
}
lappend commands [list gui::set_display_controls "Instances/StdCells/*" visible false]
lappend commands [list gui::set_display_controls "Instances/Physical/*" visible false]
foreach name $nets {
  lappend commands [list select -type Net -name $name -highlight 0]
}
foreach name $cells {
  lappend commands [list select -type Inst -name $name -highlight 1]
}
lappend commands [list save_image -width 1600 $::env(PICTURE)]
lappend commands [list save_image -width 1600 -area $area [string map {.png _zoom.png} $::env(PICTURE)]]
gui::show [join $commands \n] false
