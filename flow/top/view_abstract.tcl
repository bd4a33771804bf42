# Top abstract for chip integration

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(TOP_DATABASE)

# The abstract reserves every routing layer that the top uses, its power
# mesh included, over the whole die. The top keeps no band open for wires
# from above, so a routing blockage in it would be a fault.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

foreach obstruction [$block getObstructions] {
  set layer [[[$obstruction getBBox] getTechLayer] getName]
  utl::error FLW 67 "The top holds a routing blockage on $layer, which its abstract would lose."
}

# Find the highest routing layer of the pins and the power mesh
set top_level 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set top_level [expr {max($top_level, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set top_level [expr {max($top_level, $max_level)}]

# Take out cells and wires, which add nothing beyond the reservation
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

# Reserve each routing layer up to the highest
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  puts "Reserving [$layer getName]"
}

write_abstract_lef $::env(VIEW_LEF)
