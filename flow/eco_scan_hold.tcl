# ECO edits: delay cells where hold is short of its margin

# In shift the APB registers take group 3's clock through the test clock mux. The
# nominal extraction read hold on that branch up to 0.1 ns better than sign-off, and the
# extraction by corner reads it at most 0.001 ns better (run record r11), so each chain
# input that an APB register drives gets a delay cell where its hold slack is under the
# ECO's margin.
set hold_cell sg13g2_dlygate4sd3_1
set hold_limit $::env(ECO_HOLD_SLACK_MARGIN)

set chain_inputs {}
foreach register [all_registers -clock apb_clk -edge_triggered] {
  foreach output [get_pins -of_objects $register -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "SCD" && [get_property $load slack_min] < $hold_limit} {
        lappend chain_inputs $load
      }
    }
  }
}

set index 0
foreach pin $chain_inputs {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name scan_hold_delay_${index}_buffer \
    -net_name scan_hold_delay_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr index
}
puts "eco: $index chain inputs from APB registers given a delay cell"

# Macro inputs
# Hold into the SRAM pins is mostly the macros' own hold time at the fast corner. Each
# macro input under the ECO's hold margin gets a delay cell beside its pin. The fixed
# limit of 0.25 ns that this replaces put 286 cells on release 1.3's layout, where 19
# pins were short of a 0.12 ns margin.
set macro_cell sg13g2_dlygate4sd1_1
set macro_limit $::env(ECO_HOLD_SLACK_MARGIN)
set macro_inputs {}
foreach macro [get_cells -filter "ref_name =~ RM_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[regexp {/A_(DIN|BM|ADDR)\[} [get_full_name $pin]] && [get_property $pin slack_min] < $macro_limit} {
      lappend macro_inputs $pin
    }
  }
}

set index 0
foreach pin $macro_inputs {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] - 4000}]]]
  insert_buffer -buffer_cell $macro_cell -load_pins $pin -buffer_name macro_hold_delay_${index}_buffer \
    -net_name macro_hold_delay_$index -location $location
  incr index
}
puts "eco: $index macro inputs given a delay cell"

# APB inputs and scan enable
# Both may change right at the mean clock arrival, and their paths to the first
# registers are short. With one delay cell the APB inputs held +0.325 ns at the fast
# corner and scan_en +0.587 ns, short of 2% of their periods (0.4 and 0.8 ns). A
# further cell in series adds about 0.24 ns there, so each APB input gets two and
# scan_en three ahead of its tree's root buffer. Their setup has over 10 ns to spare.
set port_cell sg13g2_dlygate4sd3_1
set port_stages [dict create scan_en 3]
set index 0
foreach port [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_en}] {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set first [[ord::get_db_block] findInst [get_full_name [[lindex $loads 0] instance]]]
  lassign [$first getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set stages [expr {[dict exists $port_stages [get_full_name $port]] ? [dict get $port_stages [get_full_name $port]] : 2}]

  # The scan enable tree's root buffer is held against repair, and is released only
  # while the delay cells go in before it.
  set held {}
  foreach load $loads {
    set inst [[ord::get_db_block] findInst [get_full_name [$load instance]]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  insert_buffer -buffer_cell $port_cell -load_pins $loads -buffer_name port_hold_delay_${index}_buffer \
    -net_name port_hold_delay_$index -location $location
  for {set stage 1} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $port_cell -load_pins $loads -buffer_name port_hold_delay_${index}_${stage}_buffer \
      -net_name port_hold_delay_${index}_$stage -location $location
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr index
}
puts "eco: $index input ports given delay cells"

# Input buffers
# Timing repair at placement can split a port's buffer from its net and leave the
# port driving a register directly, which sign-off counts as a port without a buffer.
# Each input whose net reaches any cell but a buffer gets a buffer before all its loads.
set port_buffer sg13g2_buf_2
set index 0
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact {clk apb_clk} [get_full_name $port]] >= 0} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set logic 0
  foreach load $loads {
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property [$load instance] ref_name]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set first [[ord::get_db_block] findInst [get_full_name [[lindex $loads 0] instance]]]
  lassign [$first getLocation] x y
  insert_buffer -buffer_cell $port_buffer -load_pins $loads -buffer_name port_input_${index}_buffer \
    -net_name port_input_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr index
}
puts "eco: $index input ports given a buffer"
