# Top level functional mode of the ECO

source [file join [file dirname [info script]] top_eco.sdc]

# Hold the test controls off, as the functional mode requires
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
