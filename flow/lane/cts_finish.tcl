# Memory clock lead and repair after the tree

# Time the tree as built, with the clock propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers that write a memory: the register clock pins in the fan-in of
# its inputs
proc writer_clock_pins {memory clock_pin} {
  set writers {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells $memory] -filter "direction == input"] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend writers $start
    }
  }
  return $writers
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Cut each memory's chain short: feed one of its buffers from the head's
# net and remove those before it. Each choice is timed, and the one whose
# lead before the mean arrival of the registers that write the memory comes
# nearest to the aim at the slow corner is kept. The chain is held against
# repair, so it is freed for the change.
proc feed {pin net} {
  $pin disconnect
  $pin connect $net
}

set lead $::env(LANE_MEMORY_CLOCK_LEAD)
set block [ord::get_db_block]
set ::lane_memory_writers {}
foreach entry $::lane_memory_chains {
  lassign $entry memory clock_pin chain
  set writers [writer_clock_pins $memory $clock_pin]
  if {[llength $writers] == 0} {
    utl::error FLW 41 "No register writes $memory."
  }
  foreach name $chain {
    unset_dont_touch [get_cells $name]
  }
  set head_net [[[$block findInst [lindex $chain 0]] findITerm A] getNet]

  set best 0
  set best_miss 1e9
  for {set first 0} {$first < [llength $chain]} {incr first} {
    set input [[$block findInst [lindex $chain $first]] findITerm A]
    set own_net [$input getNet]
    if {$first > 0} {
      feed $input $head_net
      estimate_parasitics -placement
    }
    set memory_lead [expr {[mean_arrival $writers] - [arrival $memory/$clock_pin]}]
    puts [format "Memory %s: %d chain buffers lead by %.1f ps" $memory [expr {[llength $chain] - $first}] $memory_lead]
    if {abs($memory_lead - $lead) < $best_miss} {
      set best $first
      set best_miss [expr {abs($memory_lead - $lead)}]
    }
    if {$first > 0} {
      feed $input $own_net
    }
  }

  if {$best > 0} {
    set kept [[$block findInst [lindex $chain $best]] findITerm A]
    $kept disconnect
    set outputs {}
    foreach name [lrange $chain 0 [expr {$best - 1}]] {
      set inst [$block findInst $name]
      lappend outputs [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    $kept connect $head_net
  }
  set kept_chain [lrange $chain $best end]
  foreach name $kept_chain {
    set_dont_touch [get_cells $name]
  }
  puts [format "Memory %s: %d of %d chain buffers kept" $memory [llength $kept_chain] [llength $chain]]
  lappend ::lane_memory_writers [list $memory $clock_pin $writers]
  estimate_parasitics -placement
}

# Legalize, then time each memory against its writers
detailed_placement
estimate_parasitics -placement
foreach entry $::lane_memory_writers {
  lassign $entry memory clock_pin writers
  set writer_mean [mean_arrival $writers]
  set memory_arrival [arrival $memory/$clock_pin]
  puts [format "Memory %s: clock at %.1f ps, %.1f ps ahead of its %d writers" $memory $memory_arrival \
    [expr {$writer_mean - $memory_arrival}] [llength $writers]]
}

# Read the constraints again now that the tree is built, so that port
# delays count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
