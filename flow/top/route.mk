# Top routing settings

# Signals route on M2 to M7 and the power mesh stands on M8 and M9. Over
# the lanes, M1 to M5 are theirs, and M6 is open only in each lane's
# reserved band, where the fill and original-block buses cross.

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report, so the final step sets theirs first
export PRE_FINAL_REPORT_TCL = $(TOP_SETTINGS)/final_prepare.tcl

# The fill and original-block buses are kept to M6 and M7, and the spine
# gives up half its M6 in global routing, so that they run east over the
# lanes' bands
export TOP_FILL_SPINE_LAYERS = M6-M7
export TOP_SPINE_M6_ADJUSTMENT = 0.5
export TOP_FILL_SPINE_ROUTING = $(PROJECT_HOME)/tools/route_layers_top.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SETTINGS)/route_prepare.tcl

# Repair after routing runs on extracted wires in place of the estimates
# of global routing, which spread the tree's registers about 50 ps further
# apart than extraction and would take hundreds of needless hold buffers.
# Hold is aimed 10 ps over, since sign-off picks its own register for the
# ports' mean clock arrival and times the fast corner from its extraction.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(PROJECT_HOME)/tools/route_repair_top.tcl
export TOP_ROUTE_HOLD_MARGIN = 10
export TOP_EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
