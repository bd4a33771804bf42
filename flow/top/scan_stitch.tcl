# Top scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock and port index, in the order of the settings
set plan {}
foreach {clock index} $::env(TOP_SCAN_CHAINS) {
  dict lappend plan $clock $index
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back through buffers, inverters and clock gates to its
# port
proc clock_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [[lindex $ports 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net of a flop's output, made where the output is open
proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Group the scan flops by clock. The reset synchronizers' flops have an
# asynchronous reset and no scan twin, so they were never swapped and stay
# out of every chain.
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $plan $root]} {
    utl::error FLW 80 "The clock of [$inst getName] reaches [expr {$root eq "" ? "no port" : $root}], which has no chain."
  }
  dict lappend domains $root $inst
}

# Order a set of flops out to the east through its north half and back to
# the west through its south half, in columns of about 5 um that alternate
# direction, so that the chain starts and ends near the west edge where its
# ports are
proc chain_order {flops dbu} {
  set items [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set half [expr {[llength $items] / 2}]
  set order {}
  foreach part [list [lrange $items $half end] [lrange $items 0 [expr {$half - 1}]]] direction {east west} {
    set columns {}
    foreach item $part {
      dict lappend columns [expr {[lindex $item 1] / (5 * $dbu)}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set column [lsort -integer -index 2 [dict get $columns $key]]
      if {$flip} {
        set column [lreverse $column]
      }
      set flip [expr {!$flip}]
      foreach item $column {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# The clock gate that drives a flop's clock pin, or "" for a flop on the
# clock itself
proc clock_gate_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# Order a chain's flops branch by branch of the clock. The flops behind one
# clock gate share a branch of the tree, so a chain that stays within a
# branch keeps the skew between neighbours, and with it the hold buffers
# on the scan path, small; the reference FIFO's eight gated entries took
# 720 hold buffers on their scan inputs when mixed. The branches come in
# the order in which their first flops stand in the serpentine, each in
# the serpentine's order.
proc branch_order {flops dbu} {
  set branches {}
  foreach inst [chain_order $flops $dbu] {
    dict lappend branches [clock_gate_of $inst] $inst
  }
  set order {}
  dict for {gate members} $branches {
    lappend order {*}$members
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer
proc synchronizer_first {inst} {
  return [string match *first_stage* [$inst getName]]
}

# Connect a chain from its scan input port to its scan output port
proc stitch {db block index order} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 81 "Chain $index has no scan_in or scan_out port."
  }

  # Start from the port's buffer where it has one
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $input connect $previous
  }
  foreach iterm [$previous getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set previous [[$inst findITerm Y] getNet]
    } else {
      utl::error FLW 82 "scan_in\[$index\] already drives [$inst getName]."
    }
  }

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # Drive the scan output, or its port buffer, through a buffer of its own
  # in place of the constant that the netlist gives it
  set target [$output getNet]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block "scan_out_$index"]
    $output connect $target
  }
  set driver [driver_of $target]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set target [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $target]
  }
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$target getITerms]] + [llength [$target getBTerms]] > 2} {
      utl::error FLW 83 "The constant of scan_out\[$index\] is shared."
    }
    odb::dbInst_destroy [$driver getInst]
  } elseif {$driver ne ""} {
    utl::error FLW 84 "scan_out\[$index\] is driven by [[$driver getInst] getName]."
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $target
  $buffer setLocation {*}[location $last]
  $buffer setPlacementStatus PLACED
  puts "Chain $index: [llength $order] flops from scan_in\[$index\] to scan_out\[$index\]"
}

# Share each clock's flops out among its chains in bands from north to
# south, and stitch each band as a loop from the west edge
dict for {root indexes} $plan {
  if {![dict exists $domains $root]} {
    utl::error FLW 85 "The clock $root has chains but no scan flops."
  }
  set flops [dict get $domains $root]
  set by_y [lsort -integer -decreasing -index 2 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set count [llength $indexes]
  set size [expr {int(ceil([llength $by_y] / double($count)))}]
  puts "Clock $root: [llength $flops] scan flops in $count chains"
  for {set part 0} {$part < $count} {incr part} {
    set members [lmap item [lrange $by_y [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $item 0}]
    set order [branch_order $members $dbu]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [synchronizer_first [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 87 "Chain [lindex $indexes $part] holds only synchronizer first stages."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    stitch $db $block [lindex $indexes $part] $order
  }
}
dict for {root flops} $domains {
  if {![dict exists $plan $root]} {
    utl::error FLW 86 "The flops of $root have no chain."
  }
}
