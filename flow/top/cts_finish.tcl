# Top clock nets, memory clock lead and repair after the tree

# Time the tree as built, with the clock propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers that write a memory: the register clock pins in the fan-in of
# its inputs, less the memory's own clock pin
proc writer_clock_pins {memory} {
  set writers {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells $memory] -filter "direction == input"] -startpoints_only] {
    if {[get_property $start is_register_clock] && [get_full_name [get_cells -of_objects $start]] ne $memory} {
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

# Nets of a clock's tree from its port's net through the tree's buffers,
# each with the pin that drives it ("" for the port)
proc tree_nets {root} {
  set found {}
  set queue [list [list $root ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    lappend found [list $net $driver]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] "[$inst getName]/Y"]
      }
    }
  }
  return $found
}

# Hang a memory's clock pin on a tree net through a buffer beside the pin,
# and as many delay stages before that buffer as asked, or straight on the
# net for -1
proc hang_memory {memory clock_pin net location stages} {
  set pin [[[ord::get_db_block] findInst $memory] findITerm $clock_pin]
  $pin connect $net
  set load [get_pins $memory/$clock_pin]
  set cell $::env(TOP_MEMORY_CLOCK_BUFFER)
  set buffers {}
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
      -buffer_name memory_clock -net_name memory_clock]
    lappend buffers $buffer
    set load [get_pins [get_full_name $buffer]/A]
    set cell $::env(TOP_MEMORY_CLOCK_DELAY_CELL)
  }
  estimate_parasitics -placement
  return [lmap buffer $buffers {get_full_name $buffer}]
}

# Take a memory's clock pin off its net again, with the buffers that
# hang_memory put in and the nets between them
proc unhang_memory {memory clock_pin buffers} {
  set block [ord::get_db_block]
  [[$block findInst $memory] findITerm $clock_pin] disconnect
  foreach name $buffers {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  estimate_parasitics -placement
}

# Size up the driver of each net between the tree's own buffers whose slew
# at a load is over the aim. The builder aims its slew at register pins
# alone, so these long nets can come out slower. Nets of many loads (the
# leaves) and the nets into the lanes are left as built: the estimates on
# placed cells overstate their slew, the first because of their wire and
# the second because they lead the wire round the lanes, which the router
# does not. Clock gates pass the walk on and keep their size.
proc clock_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [regexp {^(BUF|ICG)} $master]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set block [ord::get_db_block]

# Move each leaf buffer to the middle of its registers. The builder leaves
# some leaf buffers at a branch point up to 60 um from the registers they
# drive, and that leaf wire alone takes their edges past sign-off's 60 ps
# at TT. Legalization follows with the memories' buffers below.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach net [clock_nets [[$block findBTerm [get_full_name $source]] getNet]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(BUF|ICG|axinite_lane)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
          set xs {}
          break
        }
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[llength $xs] == 0} {
        continue
      }
      set buffer [$driver getInst]
      set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [[$buffer getMaster] getWidth] / 2.0)}]
      set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [[$buffer getMaster] getHeight] / 2.0)}]
      lassign [$buffer getLocation] old_x old_y
      if {abs($x - $old_x) + abs($y - $old_y) > $::env(TOP_CLOCK_LEAF_REACH) * $dbu} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr moved
      }
    }
  }
}
puts "Moved $moved leaf buffers to the middle of their registers"
estimate_parasitics -placement

set sizes $::env(TOP_CLOCK_SIZES)
set resized 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach net [clock_nets [[$block findBTerm [get_full_name $source]] getNet]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver [$driver getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [[[$iterm getInst] getMaster] getName]
        }
      }
      if {[llength $loads] > $::env(TOP_CLOCK_TRUNK_LOADS) || "axinite_lane" in $loads} {
        continue
      }
      while {[load_slew $net] > $::env(TOP_CLOCK_SLEW)} {
        if {![regexp {^([^_]+)(_.*)$} [[$driver getMaster] getName] -> size_name flavour]} {
          break
        }
        set size [lsearch $sizes $size_name]
        if {$size < 0 || $size == [llength $sizes] - 1} {
          break
        }
        replace_cell [get_cells [$driver getName]] [lindex $sizes [expr {$size + 1}]]$flavour
        estimate_parasitics -placement
        incr resized
      }
      if {[load_slew $net] > $::env(TOP_CLOCK_SLEW)} {
        puts [format "Clock net %s keeps a slew of %.1f ps with %s" [$net getName] [load_slew $net] \
          [[$driver getMaster] getName]]
      }
    }
  }
}
puts "Sized up clock net drivers $resized times"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "axinite_lane"} {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  puts [format "Lane %s: clock pin at %.1f ps with a slew of %.1f ps" [$inst getName] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Hang each memory where its lead before the mean arrival of the registers
# that write it comes nearest the aim at the slow corner. The nets tried
# are those whose driver is near the memory and early enough for the aim,
# each timed with its buffers in place, which are then taken out again.
set lead $::env(TOP_MEMORY_CLOCK_LEAD)
set reach $::env(TOP_MEMORY_CLOCK_REACH)
set dbu [$block getDbUnitsPerMicron]
set ::top_memory_writers {}
foreach entry $::top_memory_clocks {
  lassign $entry memory clock_pin root_name
  set writers [writer_clock_pins $memory]
  if {[llength $writers] == 0} {
    utl::error FLW 91 "No register writes $memory."
  }
  set aim [expr {[mean_arrival $writers] - $lead}]
  set box [[[$block findInst $memory] findITerm $clock_pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set location [list [expr {$pin_x / double($dbu) + 1.0}] [expr {$pin_y / double($dbu)}]]

  # Rank the nets by how near their driver's arrival comes to the aim,
  # among drivers within reach of the pin
  set candidates {}
  foreach item [tree_nets [$block findNet $root_name]] {
    lassign $item net driver
    if {$driver eq ""} {
      continue
    }
    lassign [[$block findInst [file dirname $driver]] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [get_property [get_pins $driver] arrival_max_rise]
    if {$distance > $reach || $arrival > $aim} {
      continue
    }
    lappend candidates [list [expr {$aim - $arrival}] [$net getName] $distance]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 $::env(TOP_MEMORY_CLOCK_TRIES)]
  if {[llength $candidates] == 0} {
    utl::error FLW 92 "No net of the tree within $reach um of $memory arrives before [format %.1f $aim] ps."
  }

  set best ""
  set best_stages 0
  set best_miss 1e9
  foreach candidate $candidates {
    lassign $candidate gap net_name distance
    for {set stages -1} {$stages <= $::env(TOP_MEMORY_CLOCK_STAGES)} {incr stages} {
      set buffers [hang_memory $memory $clock_pin [$block findNet $net_name] $location $stages]
      set memory_lead [expr {[mean_arrival $writers] - [arrival $memory/$clock_pin]}]
      set slew [get_property [get_pins $memory/$clock_pin] slew_max]
      unhang_memory $memory $clock_pin $buffers
      puts [format "Memory %s: on %s, %.1f um away, %d buffers, leads by %.1f ps with a slew of %.1f ps" \
        $memory $net_name $distance [expr {$stages + 1}] $memory_lead $slew]
      if {$slew <= $::env(TOP_MEMORY_CLOCK_SLEW) && abs($memory_lead - $lead) < $best_miss} {
        set best $net_name
        set best_stages $stages
        set best_miss [expr {abs($memory_lead - $lead)}]
      }
      if {$memory_lead < $lead} {
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 93 "No way of hanging $memory keeps its clock slew within $::env(TOP_MEMORY_CLOCK_SLEW) ps."
  }
  set buffers [hang_memory $memory $clock_pin [$block findNet $best] $location $best_stages]
  foreach buffer $buffers {
    set_dont_touch [get_cells $buffer]
  }
  puts [format "Memory %s: hung on %s through %d buffers" $memory $best [llength $buffers]]
  lappend ::top_memory_writers [list $memory $clock_pin $writers]
}

# Legalize, then time each memory against its writers
detailed_placement
estimate_parasitics -placement
foreach entry $::top_memory_writers {
  lassign $entry memory clock_pin writers
  set writer_mean [mean_arrival $writers]
  set memory_arrival [arrival $memory/$clock_pin]
  puts [format "Memory %s: clock at %.1f ps, %.1f ps ahead of its %d writers" $memory $memory_arrival \
    [expr {$writer_mean - $memory_arrival}] [llength $writers]]
}

# Read the constraints again now that the tree is built
source $::env(TOP_SETTINGS)/tree_constraints.tcl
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
