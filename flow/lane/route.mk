# Lane routing settings

# Repair after global routing keeps the hold margin of the tree stage.
# The south third of the lane has no M6: the routing blockage laid with the
# power grid keeps the router out of the band, and check_band.tcl holds
# the routed lane to it.
export LANE_BAND_LAYER = M6

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
