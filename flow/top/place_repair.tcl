# Setup repair after placement

# Repair setup on the placed wires, then legalize the cells that grew. The
# barred cells are set again, since this step's session has not read them.
set_dont_use $::env(DONT_USE_CELLS)

# Hold test_mode at 0, as the functional mode does. Its paths through the
# reset bypass start 300 ps late at the port and end in the lanes' 420 ps
# reset setup or in reference_ready's 620 ps budget, so they cannot meet
# the flow's period, and no mode times them at speed. scan_en stays free,
# so that its tree to every scan flop is repaired too.
set_case_analysis 0 [get_ports test_mode]

# Take the top's own repair settings
source $::env(TOP_ROUTER_SETTINGS)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns $::env(TNS_END_PERCENT) -verbose

# Mend the slew and load limits that the repair's removed buffers and
# rebuilt logic break, then repair setup again where that buffering cost
# time, keeping the buffers that the limits need
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
