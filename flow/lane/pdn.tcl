# Lane power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set pitch $::env(LANE_STRAP_PITCH)
set band $::env(LANE_BAND_HEIGHT)

# Rails on M1 and M2
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Widened M5 straps, VDD and VSS half a pitch apart. They carry the supply
# of the band and of the memory columns, where no M6 strap stands.
set m5_width $::env(LANE_M5_STRAP_WIDTH)
set half_pitch [expr {$pitch / 2.0}]
set m5_spacing [expr {$half_pitch - $m5_width}]

# A strap that crosses the end of a memory's M4 supply pin gets a via cut
# to the pin's end: its M4 enclosure is then narrower than the deck's M4
# width rule allows (M4.W.3), and at the pin edge it stands 24 nm from the
# signal pins' wires (M4.S.2). Put the straps, VDD and VSS alike, in the
# widest gap between the supply pins' ends, taken modulo the half pitch.
set pin_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      set x [expr {fmod($x / double($dbu), $half_pitch)}]
      if {$x < 0} {
        set x [expr {$x + $half_pitch}]
      }
      lappend pin_ends $x
    }
  }
}
if {[llength $pin_ends] == 0} {
  utl::error FLW 10 "No memory supply pins were found for the M5 straps."
}
set pin_ends [lsort -real -unique $pin_ends]
set gap_start [lindex $pin_ends end]
set gap [expr {[lindex $pin_ends 0] + $half_pitch - $gap_start}]
foreach low [lrange $pin_ends 0 end-1] high [lrange $pin_ends 1 end] {
  if {$high - $low > $gap} {
    set gap_start $low
    set gap [expr {$high - $low}]
  }
}
if {$gap < $m5_width + 0.1} {
  utl::error FLW 11 "No gap of [expr {$m5_width + 0.1}] um between memory supply pin ends for the M5 straps (widest $gap um)."
}
set core_left [expr {[$core xMin] / double($dbu)}]
set m5_offset [expr {fmod($gap_start + $gap / 2.0 - $core_left, $half_pitch)}]
if {$m5_offset < 0} {
  set m5_offset [expr {$m5_offset + $half_pitch}]
}
# The first strap's centre stands at least a strap width inside the core
while {$m5_offset < $m5_width} {
  set m5_offset [expr {$m5_offset + $half_pitch}]
}
set m5_offset [expr {round($m5_offset / 0.004) * 0.004}]
puts "M5 straps: offset $m5_offset um, in a gap of $gap um between memory supply pin ends"
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch -offset $m5_offset

# M6 straps north of the band only; the band's M6 tracks belong to the top
set m6_width 0.288
set m6_offset [expr {$band + 1.0 - $core_bottom}]
set m6_count [expr {int(($core_height - $m6_offset - 2 * $m6_width - 0.096) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $pitch \
  -offset $m6_offset -number_of_straps $m6_count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories join the M5 straps from their M4 rails
define_pdn_grid -name memory -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memory -layers {M4 M5}

# Keep the band free of M6 signal wires
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] [expr {round($band * $dbu)}]
