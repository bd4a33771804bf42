# Top clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock value is an average of 51 ohm/um; M5 has 19.
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock before the tree is built.
# The builder would put them on a tree of their own and balance them with
# the registers; instead each is hung on the built tree after it, at the
# point that clocks it about 60 ps before the registers that write it.
# The lanes are blocks too, but stay on the tree: their timing views give
# their insertion delay, which the builder balances.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

set ::top_memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || $net ni $clock_nets} {
      continue
    }
    $pin disconnect
    lappend ::top_memory_clocks [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
  }
}
if {[llength $::top_memory_clocks] != $::env(TOP_MEMORY_COUNT)} {
  utl::error FLW 90 "Found [llength $::top_memory_clocks] memory clock pins on the clock ports, not $::env(TOP_MEMORY_COUNT)."
}
puts "Took [llength $::top_memory_clocks] memory clock pins off the clock for the tree"
