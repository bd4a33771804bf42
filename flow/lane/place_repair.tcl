# Setup repair after placement

# Repair setup on the placed wires, then legalize the cells that grew. The
# barred cells are set again, since this step's session has not read them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max

# Bring SLVT back under its share
source $::env(LANE_SETTINGS)/vt_budget.tcl

# Repair again by size and buffers alone, so that SLVT keeps its share. The
# setting stays in the database, so later repairs keep each cell's
# threshold voltage too.
set_opt_config -keep_sizing_vt 1
repair_timing -setup -skip_last_gasp -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
