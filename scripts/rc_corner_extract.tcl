# Calibrated extraction by corner of a routed layout, as the timing ECO makes it

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [file dirname [file normalize [info script]]]] flow rc_corners.tcl]
rc_corner_parasitics $::env(OBJECTS_DIR)/6_extract
