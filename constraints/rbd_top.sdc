# Layout flow: functional clocks, with the test controls and the BIST run register
# left free so that scan, shift and BIST paths are repaired as well

# Core clock
# The core period and its setup uncertainty are given as values by the configuration
# that reads this file: 7.142 and 0.215 ns for the 140 MHz grade, 6.666 and 0.2 ns for
# the 150 MHz grade. Sign-off passes them as mode variables, make as environment
# variables. Every bound below that follows the core period takes it from here.
foreach name {CORE_PERIOD CORE_SETUP_UNCERTAINTY} {
  if {![info exists ::env($name)]} {
    error "the core clock needs $name, the configuration's value in ns"
  }
}
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $::env(CORE_SETUP_UNCERTAINTY) [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Test clock mux
# Its select holds apb_clk on the APB domain, so that domain keeps its own clock and
# its crossing bounds. Elsewhere test_mode stays free, and clk through the open group
# gates times the shift paths tighter than the shift mode does. Once the tree is built
# the select is freed, so that clk also reaches the APB registers as in shift, and
# repair sees hold on the chain paths between them and group 3. The tree builder
# would take the APB registers for sinks of clk, so the mux stays closed until then.
set clock_tree_done [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$clock_tree_done} {
  unset_case_analysis [get_pins u_test_clock*u_apb_mux*/S]
} else {
  set_case_analysis 0 [get_pins u_test_clock*u_apb_mux*/S]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n apb_rst_n test_mode scan_en scan_in[*] tone_valid tone_first tone_last tone_kind tone_tag[*] tone_data[*] res_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_load 0.02 [all_outputs]

# Design rules
# Sign-off reads a slow edge on a long wire up to 0.4 ns later than the layout's own
# extraction does, so the layout keeps every edge under 1 ns and every load 50 fF
# inside the cells' own limits.
set_max_transition 1.0 [current_design]
set_max_capacitance 0.25 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Tone input
set tone_inputs [get_ports {tone_valid tone_first tone_last tone_kind tone_tag[*] tone_data[*]}]
set_input_delay {*}$core -max 2.9 $tone_inputs
set_input_delay {*}$core -min 0.0 $tone_inputs
set_output_delay {*}$core -max 2.9 [get_ports tone_ready]
set_output_delay {*}$core -min 0.0 [get_ports tone_ready]

# Results
set_input_delay {*}$core -max 3.9 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 3.9 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# The APB ports are timed against apb_clk alone, also where clk reaches the APB
# registers through the test clock mux.
if {$clock_tree_done} {
  set_false_path -from $apb_inputs -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -to $apb_outputs
}

# Scan chains
# The shift mode gives the chain ends 20 ns against a 40 ns group clock. Here they
# get the same half period of the core clock.
set_input_delay {*}$core -max [expr {$core_period / 2.0}] [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core -max [expr {$core_period / 2.0}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# Scan enable
set_input_delay {*}$core -max 20.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# The test protocol changes scan_en only while clk is stopped for at least four
# periods before and after the change, which the scan shift simulation asserts.
# Setup therefore gets four clk periods from the launch, and hold is moved back three
# periods to the capture edge itself.
set_multicycle_path -setup -start 4 -from [get_ports scan_en]
set_multicycle_path -hold -start 3 -from [get_ports scan_en]

# scan_en reaches the APB registers only to shift them, when their clock is group 3's
# and the shift mode times it there. Against apb_clk the crossing bound of one core
# period would take precedence over the multicycle and ask 20 ns of input delay to
# fit into one core period.
set_false_path -from [get_ports scan_en] -to [get_clocks apb_clk]

# Static controls
# test_mode and scan_phase change only with the clocks stopped. A bound of one core
# period keeps their nets short without a budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
set_max_delay -ignore_clock_latency $core_period -to [get_ports scan_phase[*]]
set_false_path -hold -to [get_ports scan_phase[*]]

# Resets
# Both resets assert asynchronously and release through a two-flop synchronizer of
# their own domain, or in test mode drive it directly. The assertion is bounded by one
# period of the clock that it reaches, which holds the reset tree to a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Register crossing between clk and apb_clk
# The four-phase request and acknowledge each pass a two-flop synchronizer, and the
# address, data and response they qualify are held while they are high. A bound of
# one core period keeps that held data ahead of the synchronized handshake in both
# directions.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
