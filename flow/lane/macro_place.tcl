# Window memory placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(LANE_MACRO_CHANNEL)
set room $::env(LANE_HOLD_ROOM)
set halo $::env(MACRO_ROWS_HALO_X)

# Find the window memories by their buffer and bank
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_buffer\\?\[([01])\\?\]\.g_bank\\?\[([01])\\?\]\.u_ram\.} $name -> buffer bank]} {
    utl::error FLW 1 "Memory $name is not a window memory of the lane."
  }
  dict set memories $buffer $bank $inst
}
if {[llength [dict keys $memories]] != 2} {
  utl::error FLW 2 "The lane needs two window buffers of two banks."
}

# Place each pair upright, bank 0 (MY) and bank 1 (R0) facing their
# channel, buffer 0 at the west end and buffer 1 at the east end
proc place_window_memory {inst x y orientation} {
  set name [$inst getName]
  puts "Placing $name at $x $y $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set width [expr {[[[dict get $memories 0 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[dict get $memories 0 0] getMaster] getHeight] / double($dbu)}]
# Put the memories' M4 pins on M4 tracks, or the router finds no access
# to them
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($dbu)}]
set track_step [expr {$track_step / double($dbu)}]
set pin_offset $height
foreach mterm [[[dict get $memories 0 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set pin_offset [expr {min($pin_offset, ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
      }
    }
  }
}
set bottom [expr {floor(($core_top - $height - $track_origin + $pin_offset) / $track_step) * $track_step + $track_origin - $pin_offset}]
set west_bank0 $core_left
set west_bank1 [expr {$core_left + $width + $channel}]
set east_bank1 [expr {$core_right - $width}]
set east_bank0 [expr {$east_bank1 - $channel - $width}]

place_window_memory [dict get $memories 0 0] $west_bank0 $bottom MY
place_window_memory [dict get $memories 0 1] $west_bank1 $bottom R0
place_window_memory [dict get $memories 1 0] $east_bank0 $bottom MY
place_window_memory [dict get $memories 1 1] $east_bank1 $bottom R0

# Keep the strip beside each memory's pins free of logic in global
# placement, so that hold buffers find room there later
proc keep_room {block dbu x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

foreach bank0 [list $west_bank0 $east_bank0] {
  set pins [expr {$bank0 + $width + $halo}]
  keep_room $block $dbu $pins $bottom [expr {$pins + $room}] $core_top
  set pins [expr {$bank0 + $width + $channel - $halo}]
  keep_room $block $dbu [expr {$pins - $room}] $bottom $pins $core_top
}
