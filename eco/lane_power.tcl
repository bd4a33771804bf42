# Lane power recovery

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] power_steps.tcl]

# Routed ECO revision with its extracted wires at each corner, and the
# RVT cells beside its own. The constraints come after the parasitics,
# as in the ECO.
read_db $::env(POWER_BASE_DATABASE)
power_read_libraries
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(POWER_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
eco_report_timing "ECO revision"

# Freeze the clock tree, its registers and the memories
eco_freeze

# Swap to higher thresholds where the paths allow. No cell moves and no
# wire changes, so the extracted wires stay those of the ECO revision.
power_recover $::env(POWER_FLAT_SLACK) $::env(POWER_LEAKAGE_TABLE)
eco_report_timing "Power revision"
check_placement -verbose

# Free what the freeze held and save the revision
eco_thaw
write_db $::env(POWER_DATABASE)
write_sdc [file rootname $::env(POWER_DATABASE)].sdc
