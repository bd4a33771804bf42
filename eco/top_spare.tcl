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

# Freeze the clock trees, their registers, the memories and the lanes
eco_freeze
set base [eco_snapshot]

# Plan the clusters from the registers and the logic's density
set targets [spare_plan $::env(SPARE_REACH) $::env(SPARE_STEP_SHARE) $::env(SPARE_DENSE_FACTOR)]

# Place the clusters in the fill's space and route their tie nets, with
# the base's global routing settings for the spine and the fill buses
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
spare_place $targets $::env(SPARE_VT)
spare_check_reach $::env(SPARE_REACH)
spare_report_area
spare_route_ties
eco_report_changes $base

# Time the revision on its own extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/spare.spef
write_spef $spef
eco_read_parasitics $spef
eco_report_timing "Spare revision on extracted wires"

# Fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Free what the freeze held and save the revision
eco_thaw
write_db $::env(SPARE_DATABASE)
write_sdc [file rootname $::env(SPARE_DATABASE)].sdc
