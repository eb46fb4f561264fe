# Functional mode: core and APB clocks, BIST idle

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

# Test controls held in function
# test_mode is static and changes only with the clocks stopped, so every mode holds it
# by case analysis and no path from it is timed. Low, it opens all four group gates,
# so clk reaches every group register through them, and the APB domain takes apb_clk
# through the test clock mux.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST idle
# The run register selects the macros' functional port (A_MEN) over the BIST port
# (A_BIST_MEN). A_BIST_EN has no timing arcs, so the case goes on the register.
set bist_run [get_pins -of_objects [get_cells u_mbist?bist_run?*] -filter "direction == output"]
set_case_analysis 0 $bist_run

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n apb_rst_n test_mode scan_en scan_in[*] tone_valid tone_first tone_last tone_kind tone_tag[*] tone_data[*] res_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_load 0.02 [all_outputs]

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

# Test outputs
# scan_phase rests at 0 while test_mode is low, and nothing outside strobes scan_out
# in function, so neither has a budget here. A bound of one core period keeps both
# checked without one.
set test_outputs [get_ports {scan_out[*] scan_phase[*]}]
set_max_delay -ignore_clock_latency $core_period -to $test_outputs
set_false_path -hold -to $test_outputs

# Scan inputs
# scan_in reaches only the scan input of each chain's first flop, which scan_en held
# low deselects here. It gets the same one-period bound in place of a budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]

# Resets
# Both resets assert asynchronously and release through a two-flop synchronizer of
# their own domain, so only the assertion edge travels untimed. It is bounded by one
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
