# Lane spare cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] power_steps.tcl]
source [file join [file dirname [info script]] spare_steps.tcl]

# Routed power revision with its extracted wires at each corner
read_db $::env(SPARE_BASE_DATABASE)
power_read_libraries
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(SPARE_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
eco_report_timing "Power revision"
spare_report_endpoint_slack [spare_registers]

# Clusters, tie nets, timing and the saved revision, with the clock tree,
# its registers and the memories frozen
spare_stage
