# Top level constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The
# sign-off mode files set the periods before they source this file, and the
# flow reads it as it stands, with the test controls left free.

# Speed grade, 1188 (the default) or 1250 MHz, from SPEED_GRADE in the
# environment, which the Makefile and the grade's sign-off modes set
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 1188
}
if {![info exists core_clock_period]} {
  set core_clock_period [dict get {1188 841.75 1250 800.0} $speed_grade]
}
if {![info exists ref_clock_period]} {
  set ref_clock_period 1250.0
}

# core_clk
create_clock -name core_clk -period $core_clock_period [get_ports core_clk]

# ref_clk, asynchronous to core_clk
create_clock -name ref_clk -period $ref_clock_period [get_ports ref_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Slew limits
set_max_transition 160 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The original and candidate memories have a typical view only, so they
# carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_budget [at_mean_arrival core_clk]
set ref_budget [at_mean_arrival ref_clk]

# Functional stream budgets of each grade, scaled with the period
set stream_budgets [dict get {
  1188 {candidate 300 original 340 result 380}
  1250 {candidate 285 original 323 result 361}
} $speed_grade]
set candidate_budget [dict get $stream_budgets candidate]
set original_budget [dict get $stream_budgets original]
set result_budget [dict get $stream_budgets result]

# Candidate stream, west edge
set_input_delay {*}$core_budget -max $candidate_budget [get_ports {candidate_valid candidate_data[*]}]
set_input_delay {*}$core_budget -min 0 [get_ports {candidate_valid candidate_data[*]}]
set_output_delay {*}$core_budget -max $candidate_budget [get_ports candidate_ready]
set_output_delay {*}$core_budget -min 0 [get_ports candidate_ready]

# Original stream, south edge
set_input_delay {*}$core_budget -max $original_budget [get_ports {original_valid original_data[*]}]
set_input_delay {*}$core_budget -min 0 [get_ports {original_valid original_data[*]}]
set_output_delay {*}$core_budget -max $original_budget [get_ports original_ready]
set_output_delay {*}$core_budget -min 0 [get_ports original_ready]

# Result stream, west edge
set_input_delay {*}$core_budget -max $result_budget [get_ports result_ready]
set_input_delay {*}$core_budget -min 0 [get_ports result_ready]
set_output_delay {*}$core_budget -max $result_budget [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_budget -min 0 [get_ports {result_valid result_data[*]}]

# Reference stream, north edge, against ref_clk
set_input_delay {*}$ref_budget -max 620 [get_ports {reference_valid reference_data[*]}]
set_input_delay {*}$ref_budget -min 0 [get_ports {reference_valid reference_data[*]}]
set_output_delay {*}$ref_budget -max 620 [get_ports reference_ready]
set_output_delay {*}$ref_budget -min 0 [get_ports reference_ready]

# Test ports, west edge. They are static in functional use and shift at
# 10 ns; the candidate stream's 300 ps serves them. Chain 19 is the
# ref_clk chain.
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_budget -max 300 $core_test_inputs
set_input_delay {*}$core_budget -min 0 $core_test_inputs
set_output_delay {*}$core_budget -max 300 $core_test_outputs
set_output_delay {*}$core_budget -min 0 $core_test_outputs

# Test controls. Both are static: each sign-off mode holds them by case
# analysis, and the flow leaves them free for hold repair only.
set_input_delay {*}$core_budget -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_budget -min 0 [get_ports {scan_en test_mode}]

set_input_delay {*}$ref_budget -max 300 [get_ports {scan_in[19]}]
set_input_delay {*}$ref_budget -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ref_budget -max 300 [get_ports {scan_out[19]}]
set_output_delay {*}$ref_budget -min 0 [get_ports {scan_out[19]}]

# Resets, each timed to its own clock
set_input_delay {*}$core_budget 0 [get_ports core_rst_n]
set_input_delay {*}$ref_budget 0 [get_ports ref_rst_n]

# The resets are asserted asynchronously and reach synchronizers in both
# clocks, so their paths are bounded to one core_clk period from the port,
# whatever clock captures them, and have no hold requirement
set_max_delay $core_clock_period -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]

# Crossings between core_clk and ref_clk. The reference FIFO's storage and
# Gray pointers, and the reset and clear handshakes, cross through
# synchronizers between asynchronous clocks: one core_clk period bounds the
# skew between the bits of a pointer, and hold has no meaning between them.
set_max_delay $core_clock_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_max_delay $core_clock_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
