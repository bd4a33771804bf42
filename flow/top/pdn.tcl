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

# Rails on M1 and M2, straps on M5 and M6 over the rows
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole core, the mesh above them
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$::env(TOP_M8_PITCH) / 2.0 - $mesh_width}] \
  -pitch $::env(TOP_M8_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$::env(TOP_M9_PITCH) / 2.0 - $mesh_width}] \
  -pitch $::env(TOP_M9_PITCH) -offset 8.0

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

# Memories join the M5 straps from their M4 rails
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memory -layers {M4 M5}
