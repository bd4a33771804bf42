# Lane abstract for the top

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(LANE_DATABASE)

# The abstract reserves every layer from M1 to the top routing layer over
# the whole lane, less the routing blockages that keep the lane's own wires
# out. Those blockages are the reserved band, whose tracks are left to the
# top. Cells and wires add nothing beyond that reservation, so they are
# taken out of this session first.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set open_from {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax] || [$box yMin] > [$die yMin]} {
    utl::error FLW 64 "The blockage on $layer is not a band along the south edge of the lane."
  }
  dict set open_from $layer [$box yMax]
  odb::dbObstruction_destroy $obstruction
}
if {![dict exists $open_from $::env(LANE_BAND_LAYER)]} {
  utl::error FLW 65 "The lane keeps no band free on $::env(LANE_BAND_LAYER)."
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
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
  puts "Reserving [$layer getName] from y [expr {$bottom / double($dbu)}] um"
}

write_abstract_lef $::env(VIEW_LEF)

# Read the abstract back: no obstruction or pin on the band's layer may
# reach into the band
set band_top [expr {[dict get $open_from $::env(LANE_BAND_LAYER)] / double($dbu)}]
set in_layer ""
set faults 0
set lef [open $::env(VIEW_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set in_layer $name
  } elseif {$in_layer eq $::env(LANE_BAND_LAYER) && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    if {min($y1, $y2) < $band_top - 1e-6} {
      puts "Fault: $line"
      incr faults
    }
  }
}
close $lef
if {$faults > 0} {
  utl::error FLW 66 "$faults shapes of the abstract lie in the band."
}
puts "The abstract leaves $::env(LANE_BAND_LAYER) open below y $band_top um"
