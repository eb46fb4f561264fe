# Picture of the die with the spare clusters marked

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $srams/$macro.lef
}
read_def $::env(PICTURE_DEF)

set clusters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    dict incr clusters $number
  }
}
if {[dict size $clusters] == 0} {
  error "spares picture: no spare cluster in $::env(PICTURE_DEF)"
}
puts "spares picture: [dict size $clusters] clusters"

# Nets and the other cells are hidden, so that the highlighted clusters stand out over
# the macros and rows. Display controls need the GUI, which runs offscreen and closes.
set commands {}
foreach kind {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
  lappend commands [list gui::set_display_controls "Nets/$kind" visible false]
}
lappend commands [list gui::set_display_controls "Instances/StdCells/*" visible false]
lappend commands [list gui::set_display_controls "Instances/Physical/*" visible false]
lappend commands [list select -type Inst -name spare_* -highlight 0]
lappend commands [list save_image -width 1600 $::env(PICTURE)]
gui::show [join $commands \n] false
