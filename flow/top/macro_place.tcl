# Lane and memory placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_fixed {inst x y orientation} {
  puts "Placing [$inst getName] at $x $y $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Find the lanes by their master and the memories by their owning unit
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "axinite_lane"} {
    if {![regexp {^u_lane([0-3])$} $name -> index]} {
      utl::error FLW 40 "Lane $name is none of u_lane0 to u_lane3."
    }
    dict set lanes $index $inst
  } elseif {[string match u_candidate_intake* $name]} {
    dict set memories candidate $inst
  } elseif {[string match u_original_buffer* $name]} {
    dict set memories original $inst
  } else {
    utl::error FLW 41 "Macro $name has no place in the floorplan."
  }
}
if {[dict size $lanes] != 4 || [dict size $memories] != 2} {
  utl::error FLW 42 "The top needs four lanes and two memories."
}

# Lanes in two rows. Lane n and lane n + 2 share a spine stage, so they
# stand one above the other: lanes 0 and 1 north of the spine, upright with
# their port edges down on it, and lanes 2 and 3 south of it, mirrored so
# that their port edges face up. The lanes' pins lie on M5, so each lane
# stands where its pins meet M5's tracks: the east lanes as near the core's
# east edge as that allows, and the west lanes as far west as keeps the
# channel between the lanes of a row within its width.
lassign [master_size [dict get $lanes 0]] lane_width lane_height
set m5_pattern [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0]
set m5_origin [microns [lindex $m5_pattern 0]]
set m5_pitch [microns [lindex $m5_pattern 2]]
set lane_pin [lindex [[[[dict get $lanes 0] getMaster] findMTerm core_clk] getMPins] 0]
set lane_pin_x [microns [expr {([[$lane_pin getBBox] xMin] + [[$lane_pin getBBox] xMax]) / 2}]]
set lane_base [expr {$m5_origin - $lane_pin_x}]
set east_x [expr {$lane_base + floor(($core_right - $lane_width - $lane_base) / $m5_pitch + 1e-6) * $m5_pitch}]
set west_x [expr {$lane_base + ceil(($east_x - $::env(TOP_LANE_CHANNEL) - $lane_width - $lane_base) / $m5_pitch - 1e-6) * $m5_pitch}]
set north_y [expr {$core_top - $lane_height}]
set south_y $core_bottom

place_fixed [dict get $lanes 0] $west_x $north_y R0
place_fixed [dict get $lanes 1] $east_x $north_y R0
place_fixed [dict get $lanes 2] $west_x $south_y MX
place_fixed [dict get $lanes 3] $east_x $south_y MX

set spine_bottom [expr {$south_y + $lane_height}]
set spine_top $north_y
puts "Front end [format %.3f [expr {$west_x - $core_left}]] um wide, spine [format %.3f [expr {$spine_top - $spine_bottom}]] um tall"

# Keep the channel between the lanes of each row free of cells: block it
# and take the rows out of it, so that no tap or end cap stands there either
set channel_left [expr {$west_x + $lane_width}]
foreach {bottom top} [list $south_y $spine_bottom $spine_top $core_top] {
  odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($top * $dbu)}]
}

# Split the rows beside the lanes around the channel
set channel_start [expr {round($channel_left * $dbu)}]
set channel_end [expr {round($east_x * $dbu)}]
set spine_low [expr {round($spine_bottom * $dbu)}]
set spine_high [expr {round($spine_top * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
    continue
  }
  if {[$box xMax] <= $channel_start || [$box xMin] >= $channel_end} {
    continue
  }
  set site [$row getSite]
  set site_step [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set name [$row getName]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($channel_start - $origin_x) / $site_step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_step
  }
  set east_origin [expr {$origin_x + int(ceil(($channel_end - $origin_x) / double($site_step))) * $site_step}]
  set east_sites [expr {($row_end - $east_origin) / $site_step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_origin $origin_y $orient HORIZONTAL $east_sites $site_step
  }
  incr cut
}
puts "Took the channel out of $cut rows"

# Memories upright at the west edge, mirrored so that their pins face east:
# the candidate model memory at mid-height beside the spine's entrance and
# the original memory at the south-west corner over the original_ pins
lassign [master_size [dict get $memories candidate]] memory_width memory_height
set middle [expr {($spine_bottom + $spine_top) / 2.0}]

# Stand each memory where its pins, which lie on M4, meet M4's tracks, so
# that the router can reach them: the offset of its clock pin from the
# track origin is a whole number of track pitches
set m4_pattern [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0]
set m4_origin [microns [lindex $m4_pattern 0]]
set m4_pitch [microns [lindex $m4_pattern 2]]
set clock_pin [lindex [[[[dict get $memories candidate] getMaster] findMTerm clk] getMPins] 0]
set clock_pin_y [microns [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]]
proc on_track {y} {
  upvar m4_origin origin m4_pitch pitch clock_pin_y pin_y
  set base [expr {$origin - $pin_y}]
  return [expr {$base + ceil(($y - $base) / $pitch - 1e-6) * $pitch}]
}
set candidate_y [on_track [expr {$core_bottom + round(($middle - $memory_height / 2.0 - $core_bottom) / $row_height) * $row_height}]]
set original_y [on_track $core_bottom]
place_fixed [dict get $memories candidate] $core_left $candidate_y MY
place_fixed [dict get $memories original] $core_left $original_y MY

# Keep a strip beside each memory's pins free of logic in global placement,
# so that hold buffers find room there later
set halo $::env(MACRO_ROWS_HALO_X)
set room $::env(TOP_HOLD_ROOM)
foreach y [list $candidate_y $original_y] {
  set pins [expr {$core_left + $memory_width + $halo}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($pins * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($pins + $room) * $dbu)}] [expr {round(($y + $memory_height) * $dbu)}]]
  $blockage setSoft
}
