# Top level metal-only functional ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] power_steps.tcl]

# Every instance with its master, place and orientation, fill included
proc metal_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Center of an instance in DBU
proc metal_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Worst setup and hold slack through a net, or at a pin, in the
# functional mode at each corner
proc metal_slack {kind object} {
  set controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $controls
  set text {}
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      if {$kind eq "net"} {
        set paths [find_timing_paths -through [get_nets $object] -path_delay $delay -scene $corner]
      } else {
        set paths [find_timing_paths -to [get_pins $object] -path_delay $delay -scene $corner]
      }
      set slack INF
      foreach path $paths {
        set slack [format %.1f [get_property $path slack]]
      }
      lappend text "$corner $delay $slack"
    }
  }
  unset_case_analysis $controls
  return [join $text ", "]
}

# Routed spare revision with its extracted wires at each corner, and the
# lanes by the timing views of their spare revision
read_db $::env(METAL_BASE_DATABASE)
power_read_libraries
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(METAL_BASE_SPEF)
source $::env(TOP_SETTINGS)/tree_constraints.tcl
eco_report_timing "Spare revision"
set block [ord::get_db_block]
set base [metal_snapshot]

# Read the plan: the changed registers and the nets that carry the reset
set registers {}
set reset_nets {low {} high {}}
set plan [open $::env(METAL_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register {
      lappend registers [lrange $fields 1 end]
    }
    reset_low {
      dict lappend reset_nets low [lindex $fields 1]
    }
    reset_high {
      dict lappend reset_nets high [lindex $fields 1]
    }
    default {
      utl::error FLW 400 "Unread line in the plan: $line"
    }
  }
}
close $plan
puts "Plan: [llength $registers] registers, [llength [dict get $reset_nets low]] reset nets active low,\
  [llength [dict get $reset_nets high]] active high"

# Setup slack of each reset net at the slow corner in the functional mode
set controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $controls
set reset_slack {}
foreach net_name [concat [dict get $reset_nets low] [dict get $reset_nets high]] {
  set slack 1e9
  foreach path [find_timing_paths -through [get_nets $net_name] -path_delay max] {
    set slack [get_property $path slack]
  }
  dict set reset_slack $net_name $slack
}
unset_case_analysis $controls

# Map each register's change onto the nearest free spare gate: a reset
# value of 1 as D | reset with an AO21 whose A1 and A2 take D, a reset
# value of 0 as D & !reset with an OA21, each with B on the nearest net of
# the reset in the polarity it needs. A reset net with less setup slack
# than the margin is passed over, since the new load and wire slow every
# path through it.
set used {}
set changes {}
set index 0
foreach entry $registers {
  lassign $entry name old new kind
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    utl::error FLW 401 "Register $name is not in the layout."
  }
  set data [$register findITerm D]
  set data_net [$data getNet]
  if {$kind eq "set"} {
    set role ao21
    set polarity high
  } else {
    set role oa21
    set polarity low
  }
  set center [metal_center $register]
  set gate NULL
  set gate_distance {}
  foreach inst [$block getInsts] {
    if {![string match "spare_*_$role" [$inst getName]] || [dict exists $used [$inst getName]]} {
      continue
    }
    set distance [metal_distance $center [metal_center $inst]]
    if {$gate eq "NULL" || $distance < $gate_distance} {
      set gate $inst
      set gate_distance $distance
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 402 "No free spare $role is left for $name."
  }
  dict set used [$gate getName] 1
  set gate_center [metal_center $gate]
  set reset NULL
  set reset_distance {}
  foreach net_name [dict get $reset_nets $polarity] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 403 "Reset net $net_name is not in the layout."
    }
    if {[dict get $reset_slack $net_name] < $::env(METAL_RESET_MARGIN)} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set distance [metal_distance $gate_center [metal_center [$iterm getInst]]]
      if {$reset eq "NULL" || $distance < $reset_distance} {
        set reset $net
        set reset_distance $distance
      }
    }
  }
  if {$reset eq "NULL"} {
    utl::error FLW 404 "No net carries the reset active $polarity for $name."
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Change %d: %s reset value %s to %s by %s (%.1f um away), D net %s, reset net %s (driver %.1f um from the gate, %.1f ps setup slack)" \
    $index $name $old $new [$gate getName] [expr {double($gate_distance) / $dbu}] [$data_net getName] \
    [$reset getName] [expr {double($reset_distance) / $dbu}] [dict get $reset_slack [$reset getName]]]
  lappend changes [list $index $name $gate $data_net $reset]
  incr index
}

# Slack before, at each changed register and through each net that the
# change touches
set before {}
foreach change $changes {
  lassign $change index name gate data_net reset
  dict set before $index [list [metal_slack pin $name/D] [metal_slack net [$data_net getName]] [metal_slack net [$reset getName]]]
}

# Reconnect the pins: the gate's inputs leave its tie net, the register's
# D pin moves to the gate's output
global_route -start_incremental
set touched {}
foreach change $changes {
  lassign $change index name gate data_net reset
  set tie [[$gate findITerm A1] getNet]
  foreach pin {A1 A2 B} {
    [$gate findITerm $pin] disconnect
  }
  [$gate findITerm A1] connect $data_net
  [$gate findITerm A2] connect $data_net
  [$gate findITerm B] connect $reset
  set output [odb::dbNet_create $block "metal_${index}_d"]
  set data [[$block findInst $name] findITerm D]
  $data disconnect
  $data connect $output
  [$gate findITerm Y] connect $output
  foreach net [list $tie $data_net $reset $output] {
    dict set touched [$net getName] $net
  }
}
puts "Reconnected [llength $changes] registers through spare gates, [dict size $touched] nets changed"

# Route the changed nets alone, with every other routed net held as fixed
# so that no other wire moves
eco_unroute [dict values $touched]
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend held $net
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 0
foreach net $held {
  $net setWireType ROUTED
}
set unrouted 0
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set report [open $::env(REPORTS_DIR)/metal_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "Changed nets: [lsort [dict keys $touched]]"
puts "Routed [dict size $touched] changed nets with [llength $held] others held, $unrouted without a wire, $violations violations"
if {$unrouted > 0 || $violations > 0} {
  utl::error FLW 405 "$unrouted changed nets have no wire and $violations violations are left."
}

# Time the revision on its own extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/metal.spef
write_spef $spef
eco_read_parasitics $spef
eco_report_timing "Metal revision on extracted wires"
foreach change $changes {
  lassign $change index name gate data_net reset
  lassign [dict get $before $index] register_before data_before reset_before
  puts "Slack of change $index, $name/D: before $register_before; after [metal_slack pin $name/D]"
  puts "Slack of change $index, through [$data_net getName]: before $data_before; after [metal_slack net [$data_net getName]]"
  puts "Slack of change $index, through [$reset getName]: before $reset_before; after [metal_slack net [$reset getName]]"
}

# No instance may be added, removed, moved, resized or swapped
set after [metal_snapshot]
if {[dict size $after] != [dict size $base]} {
  utl::error FLW 406 "The instance count changed from [dict size $base] to [dict size $after]."
}
dict for {name entry} $base {
  if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
    utl::error FLW 407 "Instance $name changed: $entry"
  }
}
puts "Every one of [dict size $base] instances keeps its master, place and orientation"
check_placement -verbose

write_db $::env(METAL_DATABASE)
write_sdc [file rootname $::env(METAL_DATABASE)].sdc
