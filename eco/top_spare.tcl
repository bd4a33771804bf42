# Top level spare cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] power_steps.tcl]
source [file join [file dirname [info script]] spare_steps.tcl]

# Routed power revision with its extracted wires at each corner, and the
# lanes by the timing views of their spare revision. The constraints come
# after the parasitics.
read_db $::env(SPARE_BASE_DATABASE)
power_read_libraries
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(SPARE_BASE_SPEF)
source $::env(TOP_SETTINGS)/tree_constraints.tcl
eco_report_timing "Power revision with the lanes' spare revision"
spare_report_endpoint_slack [spare_registers]

# Clusters, tie nets, timing and the saved revision, with the base's
# global routing settings for the spine and the fill buses, and the clock
# trees, their registers, the memories and the lanes frozen
source $::env(PRE_GLOBAL_ROUTE_TCL)
spare_stage
