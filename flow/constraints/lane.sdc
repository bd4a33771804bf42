# Lane partition constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The
# sign-off mode files set core_clock_period before they source this file, and
# the flow reads it as it stands, with the test controls left free.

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

# core_clk
create_clock -name core_clk -period $core_clock_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Slew limits
set_max_transition 160 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The window memories have a typical view only, so they carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival core_clk]

# The budgets below are times outside the lane, set by the top's floorplan
# and its cells, and not by the period, so both grades take the same
# figures. At 800 ps they leave the lane 455 ps from a spine input to its
# register, 635 ps from best_cost to the abort flop and 475 ps from a
# register to an output.

# Spine inputs. A spine register of the lane pair (70 ps clock to output at
# SS) drives up to 300 um of repeated wire (estimated at 0.7 ps/um at SS,
# 210 ps), and 40 ps are kept for the skew between the top's tree and the
# lane's, so 320 ps. The lane registers every one of these ports at once.
# The earliest arrival is that register's clock to output at FF, 25 ps.
set spine_inputs [get_ports {fill_* subblock_* original_block[*]}]
set_input_delay {*}$lane_clock -max 320 $spine_inputs
set_input_delay {*}$lane_clock -min 25 $spine_inputs

# Reset and test controls come from registers and ports of the top alike
set control_inputs [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$lane_clock -max 320 $control_inputs
set_input_delay {*}$lane_clock -min 25 $control_inputs

# best_cost. The lane's copy of the best-cost register stands in the spine
# beside these pins (70 ps clock to output, 20 um of wire and one buffer, 25
# ps), with the same 40 ps of skew, so about 140 ps. The rest of the cycle
# is the abort compare into the abort flop.
set_input_delay {*}$lane_clock -max 140 [get_ports {best_cost[*]}]
set_input_delay {*}$lane_clock -min 25 [get_ports {best_cost[*]}]

# Cost return and scan outputs. Each leaves a lane register and crosses up to
# 300 um of repeated wire (210 ps) to a spine register (15 ps of setup at
# SS), with 40 ps of skew and about 35 ps in hand, so 300 ps.
set lane_outputs [get_ports {cost_* scan_out[*]}]
set_output_delay {*}$lane_clock -max 300 $lane_outputs
set_output_delay {*}$lane_clock -min 0 $lane_outputs
