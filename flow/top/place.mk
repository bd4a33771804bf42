# Top placement settings

# Timing-driven and routability-driven global placement. The test controls
# have no input budget, so their paths weigh little with the flow's
# constraints, which leave them free.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Scan chains of the top's own flops, stitched by location after global
# placement: three in core_clk and one in ref_clk, each on its own port
export TOP_SCAN_CHAINS = core_clk 16 core_clk 17 core_clk 18 ref_clk 19
export POST_GLOBAL_PLACE_TCL = $(TOP_SETTINGS)/scan_stitch.tcl

# Setup repair on the placed wires after detailed placement
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(TOP_SETTINGS)/place_repair.tcl
