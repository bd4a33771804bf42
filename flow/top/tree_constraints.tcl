# Constraints with the clock tree built

# Read the constraints again with the tree built, so that port delays count
# from the register nearest the mean clock arrival with the parasitics at
# hand, and time the trees as built
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# The test controls are static in every mode, which the sign-off modes
# hold by case analysis, so no mode times a path from their ports. The
# flow's constraints leave them free so that the scan paths through the
# muxes they select get hold repair, and the paths from the ports are left
# out of the repairs: from the tree's mean arrival they cannot meet the
# reference stream's budget or the lanes' reset setup, and their hold
# would only take buffers.
set_false_path -from [get_ports {scan_en test_mode}]
