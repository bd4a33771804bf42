# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock value is an average of 51 ohm/um; M5 has 19.
set_wire_rc -clock -layer M5

# Put a chain of buffers beside each memory's clock pin. The tree builder
# counts the chain's delay into the memory's insertion delay, so it brings
# the clock to the head of the chain that much earlier than to the
# registers, and builds that branch out to the memory. After the tree, the
# chain is cut short to give the memory its lead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

set ::lane_memory_chains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || $net ni $clock_nets} {
      continue
    }

    # Place the chain just below the pin, which lies on the memory's edge
    lassign [$pin getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.0}]]
    set memory [$inst getName]
    set load "$memory/[[$pin getMTerm] getName]"
    set chain {}
    set cell $::env(LANE_MEMORY_CLOCK_BUFFER)
    for {set stage 0} {$stage < $::env(LANE_MEMORY_CLOCK_STAGES)} {incr stage} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $location \
        -buffer_name memory_clock -net_name memory_clock]
      set name [get_full_name $buffer]
      set chain [linsert $chain 0 $name]
      set load "$name/A"
      set cell $::env(LANE_MEMORY_CLOCK_DELAY_CELL)
    }
    foreach name $chain {
      set_dont_touch [get_cells $name]
    }
    lappend ::lane_memory_chains [list $memory [[$pin getMTerm] getName] $chain]
  }
}
if {[llength $::lane_memory_chains] != $::env(LANE_MEMORY_COUNT)} {
  utl::error FLW 40 "Found [llength $::lane_memory_chains] memory clock pins on the clock ports, not $::env(LANE_MEMORY_COUNT)."
}
detailed_placement
puts "Put a chain of $::env(LANE_MEMORY_CLOCK_STAGES) buffers before each of [llength $::lane_memory_chains] memory clock pins"
