# Top level hold and transition ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# Routed base with its extracted wires at each corner, and the lanes by
# the timing views of their ECO revision. The constraints come after the
# parasitics, since their port budgets count from the registers' mean
# clock arrival on these wires, and they leave the test controls out of
# the repairs as the base flow does.
read_db $::env(ECO_BASE_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(ECO_BASE_SPEF)
source $::env(TOP_SETTINGS)/tree_constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
eco_report_timing "Base with the ECO constraints"

# Freeze the clock trees, their registers, the memories and the lanes
eco_freeze

# Take the fill out and note where every cell stands
remove_fillers
set base [eco_snapshot]

# Global routing keeps the base's settings for the spine and the fill
# buses
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Repair, legalize, route and extract until nothing is left to repair
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  puts "ECO round $round"
  set before [eco_snapshot]

  # Transition at every corner, hold with a margin over the uncertainty
  # at the fast corner, and setup in the functional mode where it fails
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
  eco_repair_setup

  # Legalize the round's new and resized cells only
  eco_legalize $before

  # Route the nets on their pins again
  eco_unroute [eco_touched_nets $before]
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0

  # Time the round on its own extracted wires
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_round_$round.spef
  write_spef $spef
  eco_read_parasitics $spef
  source $::env(TOP_SETTINGS)/tree_constraints.tcl
  eco_report_timing "Round $round on extracted wires"
  eco_report_changes $base
  if {[eco_timing_met]} {
    break
  }
}

# Stop where the last round still misses, with the database kept for a
# look
if {![eco_timing_met]} {
  write_db [file rootname $::env(ECO_DATABASE)]_missed.odb
  utl::error FLW 380 "The ECO still misses after $::env(ECO_ROUNDS) rounds."
}

# Fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Free what the ECO held and save the revision
eco_thaw
write_db $::env(ECO_DATABASE)
write_sdc [file rootname $::env(ECO_DATABASE)].sdc
