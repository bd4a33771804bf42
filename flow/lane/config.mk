# Lane partition flow settings

export LANE_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_HOME := $(abspath $(LANE_SETTINGS)/../..)

# Design
export DESIGN_NAME = axinite_lane
export DESIGN_NICKNAME = axinite_lane
export PLATFORM = asap7

# Netlist from synthesis and the flow's constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/lane/synth.v
export SDC_FILE = $(PROJECT_HOME)/flow/constraints/lane.sdc

# Libraries, LVT first, then SLVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners, each with the memory's typical view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the top's typical timing view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Bar DFFHQx4, which has no scan twin, and free the scan flops that the
# swap puts in; the kit's own list would bar them
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*

# Routing layers, M2 to M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Repeatable runs
export NUM_CORES = 5

# Settings by stage
include $(LANE_SETTINGS)/floorplan.mk
include $(LANE_SETTINGS)/place.mk
include $(LANE_SETTINGS)/cts.mk
include $(LANE_SETTINGS)/route.mk
