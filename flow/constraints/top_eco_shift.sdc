# Top level scan shift mode of the ECO

# Shift every clock at 10 ns
set core_clock_period 10000.0
set ref_clock_period 10000.0
source [file join [file dirname [info script]] top_eco.sdc]

# Hold shift on, clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
