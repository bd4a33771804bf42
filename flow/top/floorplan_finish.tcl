# Grid blockages, pins and spine regions

# Take out the M6 blockages that kept the grid off the lanes' bands
set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "axinite_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $lane_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $lane_boxes]} {
  utl::error FLW 70 "Found $removed grid blockages over [llength $lane_boxes] lanes."
}

source $::env(TOP_SETTINGS)/pins.tcl
source $::env(TOP_SETTINGS)/spine.tcl
source $::env(TOP_SETTINGS)/result_region.tcl
