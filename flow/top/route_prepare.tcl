# Fill spine routing

# The fill and original-block buses run east to the spine stages and on to
# the lanes over the lanes' reserved M6 bands, which the lanes leave to the
# top. The spine between the rows of lanes gives up part of its M6 in
# global routing, so that the buses take the bands beside it, and a setting
# of the router's own, in tools/, keeps the buses themselves to M6 and M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom {}
set spine_top {}
set spine_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "axinite_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {$spine_left eq "" || [$box xMin] < $spine_left} {
    set spine_left [$box xMin]
  }
  if {[$inst getOrient] eq "MX"} {
    if {$spine_bottom eq "" || [$box yMax] > $spine_bottom} {
      set spine_bottom [$box yMax]
    }
  } elseif {$spine_top eq "" || [$box yMin] < $spine_top} {
    set spine_top [$box yMin]
  }
}
if {$spine_bottom eq "" || $spine_top eq "" || $spine_top <= $spine_bottom} {
  utl::error FLW 110 "No spine was found between the rows of lanes."
}
set spine [list [expr {$spine_left / double($dbu)}] [expr {$spine_bottom / double($dbu)}] \
  [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {$spine_top / double($dbu)}]]
set_global_routing_region_adjustment $spine -layer M6 -adjustment $::env(TOP_SPINE_M6_ADJUSTMENT)
puts "Took [expr {round(100 * $::env(TOP_SPINE_M6_ADJUSTMENT))}]% of the M6 capacity out of the spine $spine"

source $::env(TOP_FILL_SPINE_ROUTING)
