# Top repair on extracted wires

# Repair setup, hold and the slew and load limits on extracted parasitics
# after detailed routing, and route the changes. Global routing's estimates
# put the tree's registers about 50 ps further apart than extraction finds
# them, so hold is repaired here and not on those estimates, with the
# constraints read again on the extracted wires.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(TOP_SETTINGS)/route_timing.tcl
repair_routed_timing -setup_margin 0 -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(TOP_EXTRACTION_RULES)]
