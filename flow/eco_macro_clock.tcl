# Macro clock pins that routing left too far ahead of the registers
# The tree pads each macro clock to about 0.3 ns ahead of the register mean on estimated
# wires. Once routed, u_profile3's pin came out 0.46 ns ahead in the first layout of base
# revision 5 (0.34 ns after the tree), which put clk's skew over its limit. A pin more
# than 0.4 ns ahead on the routed extraction gets delay buffers beside it, each taken as
# 0.13 ns (a buf_2 pad measured 0.137 ns there), until the lead is under 0.4 ns.
set lead_limit 0.4
set pad_delay 0.13

set register_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![string match RM_* [get_property [$pin instance] ref_name]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set lead [expr {$register_mean - $arrival}]
  set clock_pins [lmap pin {A_CLK A_BIST_CLK} {$inst findITerm $pin}]
  set stem "clock_[regsub -all {[^A-Za-z0-9_]} $name _]_eco"
  set count 0
  while {$lead > $lead_limit} {
    incr count
    set feed [[lindex $clock_pins 0] getNet]
    set pad [odb::dbInst_create $block $pad_master "${stem}_${count}_buffer"]
    set pad_net [odb::dbNet_create $block "${stem}_${count}"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $pad_net
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $pad_net
    }
    set pin_box [[lindex $clock_pins 0] getBBox]
    $pad setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 4 * [$pad_master getHeight]}]
    $pad setPlacementStatus PLACED
    set lead [expr {$lead - $pad_delay}]
  }
  puts [format "eco: %s clock %.3f ns ahead of the register mean %.3f ns, %d delay buffers added" \
    $name [expr {$register_mean - $arrival}] $register_mean $count]
}
