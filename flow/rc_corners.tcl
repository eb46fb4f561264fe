# Extraction by corner, calibrated against sign-off's
#
# Sign-off extracts the slow corner with maximum RC, the fast corner with minimum RC and
# the typical corner with nominal RC. The flow's extraction alone gives one set for every
# corner, and it leaves the cut layers at the low via resistance of the placement
# estimates, so that on release 1.3's layout its wire resistance was a quarter of
# sign-off's and its capacitance lay between sign-off's fast and slow figures. Here the
# cut layers first take the resistance that the technology LEF gives each of them, then
# one extraction is written as SPEF, and each corner gets a copy whose capacitance and
# resistance units carry that corner's factor. The factors are measured by
# scripts/rc_calibration.py on a layout that sign-off has extracted (RC_CORNER_FACTORS,
# "CORNER C R ..."); run record r11 gives the measurement.
#
# rc_corner_parasitics STEM extracts, writes STEM.spef and STEM_CORNER.spef for every
# corner of RC_CORNER_FACTORS, and reads each corner of CORNERS from its own copy.

# Cut-layer resistances of the technology LEF, by layer
proc rc_cut_resistances {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set result {}
  set layer ""
  set type ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    set key [lindex $words 0]
    if {$key eq "LAYER" && [llength $words] == 2} {
      set layer [lindex $words 1]
      set type ""
    } elseif {$layer ne "" && $key eq "TYPE"} {
      set type [lindex $words 1]
    } elseif {$layer ne "" && $key eq "RESISTANCE" && $type eq "CUT" && [llength $words] == 3} {
      dict set result $layer [lindex $words 1]
    } elseif {$layer ne "" && $key eq "END" && [lindex $words 1] eq $layer} {
      set layer ""
    }
  }
  if {[dict size $result] == 0} {
    error "rc corners: no cut layer with a resistance in $lef"
  }
  return $result
}

# Copy of a SPEF file with its capacitance and resistance units scaled
proc rc_scaled_spef {in out c_factor r_factor} {
  set source [open $in]
  set target [open $out w]
  set seen {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)\s*$} $line -> unit value scale]} {
      set factor [expr {$unit eq "C_UNIT" ? $c_factor : $r_factor}]
      puts $target [format "*%s %.6g %s" $unit [expr {$value * $factor}] $scale]
      lappend seen $unit
      if {[llength $seen] == 2} {
        break
      }
    } else {
      puts $target $line
    }
  }
  if {[llength $seen] != 2} {
    error "rc corners: $in has no C_UNIT and R_UNIT header lines"
  }
  fcopy $source $target
  close $source
  close $target
}

proc rc_corner_parasitics {stem} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [rc_cut_resistances $::env(TECH_LEF)] {
    set object [$tech findLayer $layer]
    if {$object eq "NULL"} {
      error "rc corners: the database has no layer $layer"
    }
    $object setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  set factors $::env(RC_CORNER_FACTORS)
  if {[llength $factors] % 3 != 0} {
    error "rc corners: RC_CORNER_FACTORS is not a list of CORNER C R: $factors"
  }
  set calibrated {}
  foreach {corner c_factor r_factor} $factors {
    rc_scaled_spef $stem.spef ${stem}_$corner.spef $c_factor $r_factor
    lappend calibrated $corner
  }
  foreach corner $::env(CORNERS) {
    if {[lsearch -exact $calibrated $corner] < 0} {
      error "rc corners: no factor for the corner $corner"
    }
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
