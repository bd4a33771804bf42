# Top level flow settings

export TOP_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_HOME := $(abspath $(TOP_SETTINGS)/../..)

# Design
export DESIGN_NAME = axinite_top
export DESIGN_NICKNAME = axinite_top
export PLATFORM = asap7

# Netlist from synthesis and the flow's constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/top/synth.v
export SDC_FILE = $(PROJECT_HOME)/flow/constraints/top.sdc

# The lanes' abstract and timing views, written from the routed lane by its
# own targets
export TOP_LANE_LEF = $(PROJECT_HOME)/build/lane/views/axinite_lane.lef
export TOP_LANE_LIBERTY_SLOW = $(PROJECT_HOME)/build/lane/views/axinite_lane_slow.lib
export TOP_LANE_LIBERTY_FAST = $(PROJECT_HOME)/build/lane/views/axinite_lane_fast.lib

# Libraries, LVT first, then SLVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TOP_LANE_LIBERTY_SLOW)

# The flow streams the lanes as empty cells, and the GDS step reads the
# lane's own GDS into them, which keeps the cells that both levels hold
# from being drawn twice
export GDS_ALLOW_EMPTY = fakeram.*|axinite_lane

# Corners, each with the memory's typical view and the lanes' view of
# that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TOP_LANE_LIBERTY_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TOP_LANE_LIBERTY_FAST)

# Typical corner, for the clock slew check alone
export TOP_LANE_LIBERTY_TYPICAL = $(PROJECT_HOME)/build/lane/views/axinite_lane_typical.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TOP_LANE_LIBERTY_TYPICAL)

# Bar DFFHQx4, which has no scan twin, and free the scan flops that the
# swap puts in; the kit's own list would bar them
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*

# Routing layers, M2 to M7; M8 and M9 carry the power mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Repair settings of the top, beside those that every level reads
export TOP_ROUTER_SETTINGS = $(PROJECT_HOME)/tools/router_settings_top.tcl

# Repeatable runs
export NUM_CORES = 5

# Settings by stage
include $(TOP_SETTINGS)/floorplan.mk
include $(TOP_SETTINGS)/place.mk
include $(TOP_SETTINGS)/cts.mk
include $(TOP_SETTINGS)/route.mk
