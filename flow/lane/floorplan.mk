# Lane floorplan settings

# Outline, from the first synthesis at width 6: 3,114 um2 of cells, which
# placement, the tree and repair take to about 3,300 um2 beside 5,618 um2 of
# memories. 52% needs a core of about 17,150 um2. The die is 192.24 x
# 90.72 um (2.1:1), and the core keeps 0.54 um on every side, so it is 3,540
# sites by 332 rows (17,136 um2). The 84 um memories still fit the 89.64 um
# core height with their row halos.
export DIE_AREA = 0 0 192.24 90.72
export CORE_AREA = 0.54 0.54 191.7 90.18

# Utilization of the routed lane, cells with taps and memories over the
# core. The tree and repair are to add about 15% to the placed cell area.
export LANE_UTILIZATION = 52
export LANE_UTILIZATION_TOLERANCE = 3
export LANE_LATER_GROWTH = 1.15

# Window memories, upright at both ends. Each pair faces a channel for its
# pins, its buffer's read logic and hold buffers. At 18.36 um the rows in it
# stay over 14 um wide beside the 2 um row halo, so they get taps.
export LANE_MACRO_CHANNEL = 18.36
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Room kept free of logic beside the memory pins for hold buffers
export LANE_HOLD_ROOM = 3.0

# Reserved band, the south third of the lane, with no M6
export LANE_BAND_HEIGHT = 30.24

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
