# Fill spine layers of the top

# The fill and original-block buses run east to the spine stages and on to
# the lanes over the lanes' reserved M6 bands, where the lanes leave M6 to
# the top. Their nets are kept to M6 and M7, so that their runs east take
# M6, which the spine alone has too few tracks of for them. They are the
# nets into the lanes' fill and original-block pins and, through the
# spine stage registers that drive those, the nets into the registers.
set block [ord::get_db_block]
set layers $::env(TOP_FILL_SPINE_LAYERS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back from a net through buffers and inverters to the net that a
# register or other logic drives, collecting every net on the way
proc nets_back {net} {
  set found [list $net]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend found $net
  }
  return $found
}

set lane_nets {}
set register_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "axinite_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match fill_* $name] && ![string match original_block* $name]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set chain [nets_back $net]
    lappend lane_nets {*}$chain
    set driver [driver_of [lindex $chain end]]
    if {$driver eq ""} {
      continue
    }
    set data [[$driver getInst] findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    lappend register_nets {*}[nets_back [$data getNet]]
  }
}
set lane_nets [lsort -unique $lane_nets]
set register_nets [lsort -unique $register_nets]
if {[llength $lane_nets] == 0 || [llength $register_nets] == 0} {
  utl::error FLW 100 "Found [llength $lane_nets] nets into the lanes' fill and original-block pins and [llength $register_nets] into their registers."
}

set names [lsort -unique [lmap net [concat $lane_nets $register_nets] {$net getName}]]
set_net_routing -layers $layers [get_nets $names]
puts "Kept [llength $names] fill and original-block nets on $layers: [llength $lane_nets] into the lanes, [llength $register_nets] into the spine stage registers"
