# Top floorplan settings

# Outline. The lanes stand in two rows of two, with a 12 um plain channel
# between the lanes of a row and the spine between the rows; the front end
# is a column along the west edge. The outline follows the lane's abstract,
# so it is worked out from that LEF whenever the flow reads these settings.
export TOP_FRONT_END_WIDTH = 60
export TOP_SPINE_HEIGHT = 22
export TOP_LANE_CHANNEL = 12
export TOP_CORE_MARGIN = 0.54
TOP_OUTLINE := $(shell python3 $(TOP_SETTINGS)/outline.py $(TOP_LANE_LEF) \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t \
  $(TOP_FRONT_END_WIDTH) $(TOP_SPINE_HEIGHT) $(TOP_LANE_CHANNEL) $(TOP_CORE_MARGIN))
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

# Rows keep 1.08 um from every macro. The lanes' ports are on their edges,
# so the spine's rows come close to them.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Memories, upright at the west edge with their pins to the east, and room
# kept free of logic beside their pins for hold buffers
export TOP_HOLD_ROOM = 3.0

# Power grid. Rails on M1 and M2, straps on M5 and M6 over the rows, M7
# straps over everything and down onto the lanes' M6 supply pins, and a
# mesh of M8 and M9 on top. The top's share of the static drop is 1.0%: with
# M5 at 5.4 um, M8 at 21.6 um and M9 at 43.2 um, the first routed pass
# dropped 1.6% at the memories and 1.05% in the dense front end, and with
# the pitches below and the memories' own M5 straps, 0.63%. With the
# lanes' own power, which the analysis draws at the middle of each lane's
# supply pins, it dropped 1.95% and 3.6% there. The straps' pairs stand
# over those middles, and M7 has several straps of each supply there: one
# 1.2 um strap dropped 0.81%, but the deck allows M7 no wider than 0.64 um,
# and the widest in the layer's width table is 0.544 um. Two or three of
# those beside each other dropped 1.13% and 1.05%; three pairs that
# alternate, so that each supply reaches the middle from both sides, are
# set below. The grid generator keeps a strap 0.3 um or more from the next.
export TOP_M5_STRAP_PITCH = 2.7
export TOP_M7_STRAP_WIDTH = 0.544
export TOP_M7_PAIRS = 3
export TOP_M7_STRAP_PITCH = 10.8
export TOP_MESH_WIDTH = 1.6
export TOP_M8_PITCH = 10.8
export TOP_M9_PITCH = 21.6

# Gap between the VSS and VDD straps of a pair: narrow on M7, so that both
# stand close over a lane's supply pins, and 1 um on the wide mesh straps,
# whose spacing rule 0.4 um breaks
export TOP_M7_PAIR_SPACING = 0.3
export TOP_MESH_PAIR_SPACING = 1.0

# Wide M5 straps over the memories, as in the lane
export TOP_MEMORY_M5_WIDTH = 0.696
export TOP_MEMORY_M5_PITCH = 2.7

# Spine regions: room beside the lane pins on each side, and the density
# of a region's cells that sets its least width
export TOP_SPINE_REGION_MARGIN = 2.0
export TOP_SPINE_REGION_DENSITY = 0.5

# Result buffer strip along the west edge, at the 1,250 MHz grade alone:
# its width, and how far past the result pins it reaches
ifeq ($(SPEED_GRADE),1250)
export TOP_RESULT_REGION_WIDTH = 8
else
export TOP_RESULT_REGION_WIDTH = 0
endif
export TOP_RESULT_REGION_MARGIN = 5

# Pins: north and south on M5, west on M4
export TOP_PIN_LAYER_VERTICAL = M5
export TOP_PIN_LAYER_HORIZONTAL = M4

# Take out synthesis buffers rather than repair timing before placement,
# as on the lane
export REMOVE_ABC_BUFFERS = 1

# Steps
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/lane/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SETTINGS)/macro_place.tcl
export PDN_TCL = $(TOP_SETTINGS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SETTINGS)/floorplan_finish.tcl
