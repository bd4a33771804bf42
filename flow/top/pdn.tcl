# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m7_width $::env(TOP_M7_STRAP_WIDTH)
set m7_pitch $::env(TOP_M7_STRAP_PITCH)
set mesh_width $::env(TOP_MESH_WIDTH)

# The lanes block M1 to M5 over their whole area, but M6 only outside
# their bands, whose tracks are the top's signal wires. Block M6 over each
# lane while the grid is made, so that no M6 strap crosses a band; the
# floorplan's last step takes these blockages out again.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "axinite_lane"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Rails on M1 and M2, straps on M5 and M6 over the rows. The M5 straps
# stand at half the M6 pitch, which halves the stretch of thin rail
# between two of their vias in the dense front end.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole core, the mesh above them, each layer in pairs
# of a VSS strap beside a VDD strap. A lane draws its supply, a few tens of
# milliamperes, where the top's grid meets the middle of its supply pins,
# which is where the drop analysis takes it. Each layer's pairs therefore
# stand at a pitch near the setting's that puts one pair over that middle
# of every lane, on M7 and M9 across it and on M8 along it, so that the
# current rises straight through the three layers there.
proc lane_supply_middles {axis} {
  set block [ord::get_db_block]
  set middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "axinite_lane"} {
      continue
    }
    set sum 0.0
    foreach net {VDD VSS} {
      set box [[$inst findITerm $net] getBBox]
      if {$axis eq "x"} {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    lappend middles [expr {round($sum / 2.0) / double([$block getDbUnitsPerMicron])}]
  }
  return [lsort -unique -real $middles]
}

# Pitch and offset from the grid's origin of a layer's pairs, the first
# strap's middle counting, whose pair middles fall on the given places
proc pair_pattern {middles pitch width spacing origin} {
  set first [lindex $middles 0]
  set span [expr {[lindex $middles end] - $first}]
  if {$span > 0} {
    set pitch [expr {round(1000.0 * $span / max(1, round($span / $pitch))) / 1000.0}]
  }
  foreach middle $middles {
    set steps [expr {($middle - $first) / $pitch}]
    if {abs($steps - round($steps)) * $pitch > 0.05} {
      utl::error FLW 120 "No pitch near $pitch puts a pair over every lane's supply pins at $middles."
    }
  }
  set start [expr {$first - ($width + $spacing) / 2.0 - $origin}]
  set offset [expr {$start - floor($start / $pitch) * $pitch}]
  return [list $pitch [expr {round(1000.0 * $offset) / 1000.0}]]
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set across [lane_supply_middles x]
set along [lane_supply_middles y]
set m7_spacing $::env(TOP_M7_PAIR_SPACING)
set mesh_spacing $::env(TOP_MESH_PAIR_SPACING)
# On M7 the layer allows no strap wider than 0.544 um, so each place has
# several pairs side by side, which alternate VSS and VDD, so that each
# supply has straps on both sides of a lane's middle
set pairs $::env(TOP_M7_PAIRS)
for {set pair 0} {$pair < $pairs} {incr pair} {
  set shift [expr {($pair - ($pairs - 1) / 2.0) * 2 * ($m7_width + $m7_spacing)}]
  set middles [lmap middle $across {expr {$middle + $shift}}]
  lassign [pair_pattern $middles $m7_pitch $m7_width $m7_spacing $core_left] pitch offset
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch -offset $offset
  puts "M7 pairs every $pitch um from $offset um"
}
lassign [pair_pattern $along $::env(TOP_M8_PITCH) $mesh_width $mesh_spacing $core_bottom] pitch offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $offset
puts "M8 pairs every $pitch um from $offset um"
lassign [pair_pattern $across $::env(TOP_M9_PITCH) $mesh_width $mesh_spacing $core_left] pitch offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $offset
puts "M9 pairs every $pitch um from $offset um"

# At their default pitch, V6 arrays break the deck's 45 nm cut spacing and
# V8 arrays the sign-off's wire check, so both get an explicit cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes join the M7 straps from their M6 supply pins
define_pdn_grid -name lane -voltage_domains CORE -macro -cells axinite_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

# Memories join wide M5 straps of their own from their M4 rails, and these
# join the core's M6 straps. Each memory draws its supply in one place, and
# the core's thin M5 straps alone dropped 1.6% of the supply there.
set memory_m5_width $::env(TOP_MEMORY_M5_WIDTH)
set memory_m5_pitch $::env(TOP_MEMORY_M5_PITCH)
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memory -layer M5 -width $memory_m5_width -spacing [expr {$memory_m5_pitch / 2.0 - $memory_m5_width}] \
  -pitch $memory_m5_pitch -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
