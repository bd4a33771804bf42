# Top timing on extracted wires

# Extract the routed wires and read them at each corner, then read the
# constraints again, so that the ports' reference register is the one
# nearest the mean clock arrival on these wires, as sign-off finds it.
# Global routing's estimates put the tree's registers about 50 ps further
# apart, and the reference register chosen on them can stand 10 to 15 ps
# off the mean, which the ports' hold repair would then miss.
extract_parasitics -ext_model_file $::env(TOP_EXTRACTION_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(TOP_SETTINGS)/tree_constraints.tcl
