# Tool commands

# Open flow scripts and the kit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Threads of every tool, fixed so that runs repeat
THREADS ?= 5

# Synthesis
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synthesis.tcl
SYNTHESIS_VERSION = gatesyn --version

# Place and route, run by the open flow in place of openroad
OPENROAD_EXE = /usr/local/bin/laypnr
PLACE_ROUTE_VERSION = $(OPENROAD_EXE) -version

# Flow variables for the router, with its own settings read before the
# floorplan
PLACE_ROUTE_SETTINGS = OPENROAD_EXE=$(OPENROAD_EXE) PRE_FLOORPLAN_TCL=$(CURDIR)/tools/router_settings.tcl

# Simulation and equivalence
SIMULATOR = poppy
SIMULATE = $(SIMULATOR) sim
VERILATE = $(SIMULATOR) verilate
EQUIVALENCE = eqcheck

# Pictures and DEF reading, which the router's database cannot give
VIEWER = openroad
