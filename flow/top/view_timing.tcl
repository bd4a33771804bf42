# Top timing view for chip integration

# The session has one corner alone, so that its timing view holds that
# corner's delays, the lanes' included, and nothing of another. The
# constraints are the top's without set_driving_cell, which would put a
# driver's delay into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]

# Write the timing view; the model counts the source latency in, so it is
# set to nothing
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 68 "A view is written with one corner loaded, not $corner."
}
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
write_timing_model -scene $corner -library_name axinite_top_$corner -cell_name axinite_top $::env(VIEW_LIBERTY)
