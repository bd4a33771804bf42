# Top level power recovery

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] power_steps.tcl]

# Read the ECO constraints as the top's ECO does: the functional outputs
# on core_clk get POWER_OUTPUT_MARGIN ps more delay outside the block,
# since flat timing reads them worse than this session, which sees the
# lanes only through their timing views
proc power_read_constraints {output_margin} {
  uplevel #0 {source $::env(TOP_SETTINGS)/tree_constraints.tcl}
  set budget [uplevel #0 {set core_budget}]
  set streams [uplevel #0 {list candidate_ready $candidate_budget original_ready $original_budget \
    {result_valid result_data[*]} $result_budget}]
  foreach {ports delay} $streams {
    set_output_delay {*}$budget -max [expr {$delay + $output_margin}] [get_ports $ports]
    set_output_delay {*}$budget -min 0 [get_ports $ports]
  }
}

# Routed ECO revision with its extracted wires at each corner, the lanes
# by the timing views of their power revision, and the RVT cells beside
# the top's own. The constraints come after the parasitics.
read_db $::env(POWER_BASE_DATABASE)
power_read_libraries
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(POWER_BASE_SPEF)
power_read_constraints $::env(POWER_OUTPUT_MARGIN)
eco_report_timing "ECO revision with the lanes' power revision"

# Freeze the clock trees, their registers, the memories and the lanes
eco_freeze

# Swap to higher thresholds where the paths allow. No cell moves and no
# wire changes, so the extracted wires stay those of the ECO revision.
power_recover $::env(POWER_FLAT_SLACK) $::env(POWER_LEAKAGE_TABLE)
eco_report_timing "Power revision"
check_placement -verbose

# Free what the freeze held, and save the revision with its constraints
# as they stand
eco_thaw
power_read_constraints 0
write_db $::env(POWER_DATABASE)
write_sdc [file rootname $::env(POWER_DATABASE)].sdc
