# Lane placement settings

# Timing-driven and routability-driven global placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Scan chains, stitched by location after global placement
export LANE_SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(LANE_SETTINGS)/scan_stitch.tcl

# Setup repair on the placed wires after detailed placement
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(LANE_SETTINGS)/place_repair.tcl

# SLVT share after repair, kept under the specification's 32% with room for
# the tree and later repair; swaps keep 10 ps of slack where they can
export LANE_SLVT_SHARE = 30
export LANE_SLVT_MARGIN = 10
