# Setup repair after placement

# Repair setup on the placed wires, then legalize the cells that grew. The
# barred cells are set again, since this step's session has not read them.
set_dont_use $::env(DONT_USE_CELLS)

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
