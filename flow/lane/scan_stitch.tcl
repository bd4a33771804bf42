# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(LANE_SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back through buffers and clock gates to its port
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
    } elseif {[string match BUF* $master] || [string match CKBUF* $master] || [string match HB* $master]} {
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

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 20 "The clock of [$inst getName] reaches no port."
  }
  dict lappend domains $root $inst
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 21 "[dict size $domains] clock domains need more than $chain_count chains."
}

# Share the chains out among the domains by their flop counts
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set plan {}
set left $chain_count
set domain_left [dict size $domains]
dict for {root flops} $domains {
  set share [expr {max(1, min($left - $domain_left + 1, round($chain_count * [llength $flops] / double($total))))}]
  dict set plan $root $share
  incr left -$share
  incr domain_left -1
}
if {$left > 0} {
  set root [lindex [dict keys $plan] 0]
  dict set plan $root [expr {[dict get $plan $root] + $left}]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Order a chain up its west half and down its east half, in bands of
# about 5 um that alternate direction, so that it starts and ends at the
# south edge beside the scan pins
proc chain_order {flops dbu} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach item $part {
      dict lappend bands [expr {[lindex $item 2] / (5 * $dbu)}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      set flip [expr {!$flip}]
      foreach item $band {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer
proc synchronizer_first {inst} {
  return [string match *first_stage* [$inst getName]]
}

# Connect a chain from its scan input port to its scan output port
proc stitch {db block chain order} {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$input_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input_net [[$inst findITerm Y] getNet]
    }
  }
  set previous $input_net
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin connect $previous
    set previous [output_net $block $inst]
  }

  # Drive the scan output through a buffer of its own, in place of the
  # constant that the netlist gives it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  set target $port_net
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set target [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $target]
  }
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    if {[llength [$target getITerms]] + [llength [$target getBTerms]] > 2} {
      utl::error FLW 22 "The constant of scan_out\[$chain\] is shared."
    }
    odb::dbInst_destroy $tie
  } elseif {$driver ne ""} {
    utl::error FLW 23 "scan_out\[$chain\] is driven by [[$driver getInst] getName]."
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $target
  $buffer setLocation {*}[location $last]
  $buffer setPlacementStatus PLACED
  puts "Chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}

set chain 0
dict for {root flops} $domains {
  set count [dict get $plan $root]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lmap item [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $item 0}]
    set order [chain_order $members $dbu]
    if {[synchronizer_first [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    puts "Domain $root"
    stitch $db $block $chain $order
    incr chain
  }
}

# Connect the supplies of the scan-out buffers, which the grid step never saw
global_connect
