# Hold at the macro inputs after the ECO's repair
#
# Moving a bypass tap onto a macro pin's net takes its wire off the stem driver, which
# makes the pin faster than repair timed it. The taps therefore move before repair as
# well as after it, and the second pass moves few. Release 1.3's worst hold by sign-off
# (+0.045 ns, u_power.profile_din[20] to u_profile3 A_DIN[20]) and that of the first
# layout with the calibrated extraction (+0.067 ns, u_power.profile_din[30] to
# u_profile2 A_DIN[30], with over 5 ns of setup to spare) were such pins (run record
# r11). Each macro data, mask or address input still under the ECO's hold margin at the
# fast corner after the second pass gets a delay cell at its pin, up to two in series.
# The bypass keeps reading the net ahead of the cell, so the chain note counts the cell
# between its tap and the pin.

set macro_cell sg13g2_dlygate4sd1_1
set margin $::env(ECO_HOLD_SLACK_MARGIN)
set added 0
for {set round 0} {$round < 2} {incr round} {
  set short {}
  foreach macro [get_cells -filter "ref_name =~ RM_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[regexp {/A_(DIN|BM|ADDR)\[} [get_full_name $pin]] && [get_property $pin slack_min] < $margin} {
        lappend short $pin
      }
    }
  }
  foreach pin $short {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] - 4000}]]]
    puts [format "eco: %s at %.3f ns of hold gets a delay cell" [get_full_name $pin] [get_property $pin slack_min]]
    insert_buffer -buffer_cell $macro_cell -load_pins $pin -buffer_name macro_pin_hold_${added}_buffer \
      -net_name macro_pin_hold_$added -location $location
    incr added
  }
}
puts "eco: $added delay cells at macro inputs after repair"
