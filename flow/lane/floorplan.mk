# Lane floorplan settings

# Outline, from the first placement at width 6: 3,870 um2 of placed cells
# with taps, which the tree and repair take to about 4,030 um2 (4% growth,
# as the width-4 lane grew from 2,319 um2 placed to 2,417 um2 routed) beside
# 5,618 um2 of memories. 52% needs a core of about 18,550 um2. The die is
# 194.4 x 97.2 um (2.0:1), and the core keeps 0.54 um on every side, so it
# is 3,580 sites by 356 rows (18,582 um2). The 84 um memories stand at the
# north edge of the core, with rows of logic below them.
export DIE_AREA = 0 0 194.4 97.2
export CORE_AREA = 0.54 0.54 193.86 96.66

# Utilization of the routed lane, cells with taps and memories over the
# core
export LANE_UTILIZATION = 52
export LANE_UTILIZATION_TOLERANCE = 3
export LANE_LATER_GROWTH = 1.04

# Window memories, upright at both ends. Each pair faces a channel for its
# pins, its buffer's read logic and hold buffers. At 18.36 um the rows in it
# stay over 14 um wide beside the 2 um row halo, so they get taps.
export LANE_MACRO_CHANNEL = 18.36
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Room kept free of logic beside the memory pins for hold buffers
export LANE_HOLD_ROOM = 3.0

# Reserved band, the south third of the lane, with no M6
export LANE_BAND_HEIGHT = 32.4

# Power grid. M5 straps are widened to 0.696 um (a width of the layer's
# table) at a 5.4 um pitch, and M6 straps stand only north of the band.
export LANE_M5_STRAP_WIDTH = 0.696
export LANE_STRAP_PITCH = 5.4

# Pins on M5, in the middle half of the south edge
export LANE_PIN_LAYER = M5
export LANE_PIN_SPAN = 0.25 0.75

# Take out synthesis buffers rather than repair timing before placement.
# A repair on an unplaced netlist swapped 3,400 cells to SLVT (42% of the
# cells, against the specification's 32%) to mend 18 ps that has no wires.
export REMOVE_ABC_BUFFERS = 1

# Steps
export POST_FLOORPLAN_TCL = $(LANE_SETTINGS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_SETTINGS)/macro_place.tcl
export PDN_TCL = $(LANE_SETTINGS)/pdn.tcl
export POST_PDN_TCL = $(LANE_SETTINGS)/pins.tcl
