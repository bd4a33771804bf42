# Lane views for the top

# The session has the slow corner alone, so that the view holds that
# corner's delays and nothing of the fast one
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_DATABASE)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view of the slow corner
write_timing_model -corner slow -library_name axinite_lane_slow -cell_name axinite_lane $::env(VIEW_LIBERTY)

# The abstract reserves what the lane routes on: every layer from M1 to its
# top routing layer over the whole lane, less the routing blockages that
# keep the lane's own wires out. Those blockages are the reserved band, so
# the band's tracks are left to the top. Cells and memories add nothing
# beyond that reservation, so they are taken out of this session first.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set open_from {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax] || [$box yMin] > [$die yMin]} {
    utl::error FLW 30 "The blockage on $layer is not a band along the south edge of the lane."
  }
  dict set open_from $layer [$box yMax]
  odb::dbObstruction_destroy $obstruction
}
if {![dict exists $open_from $::env(MAX_ROUTING_LAYER)]} {
  utl::error FLW 31 "The lane keeps no band free on $::env(MAX_ROUTING_LAYER)."
}

foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}

foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_layer} {
    continue
  }
  set bottom [$die yMin]
  if {[dict exists $open_from [$layer getName]]} {
    set bottom [dict get $open_from [$layer getName]]
  }
  odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] [$die yMax]
  puts "Reserving [$layer getName] from y [expr {$bottom / double([$block getDbUnitsPerMicron])}] um"
}

write_abstract_lef $::env(VIEW_LEF)
