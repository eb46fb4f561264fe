# After global placement: the register file's spare cluster, the bypass multiplexers, then
# the scan chains

source [file join [file dirname [info script]] spares_apb.tcl]
source [file join [file dirname [info script]] bypass_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
