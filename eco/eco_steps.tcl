# Steps shared by the ECO of both levels

# Nets of the clock trees: from each clock's source through buffers,
# inverters, clock gates and other plain gates, up to registers, memories
# and blocks
proc eco_clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set nets {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# Hold the clock trees, their registers, the memories and blocks as they
# are. Every instance on a clock net is kept, so that no register or tree
# cell is sized or moved and no clock wire is rerouted. The pins keep
# their places whatever the repairs do to the nets behind them. What was
# not held in the base is noted, for eco_thaw to free before the database
# is written.
proc eco_freeze {} {
  set block [ord::get_db_block]
  set clock_nets [eco_clock_nets]
  set ::eco_frozen {}
  set kept_insts {}
  foreach net $clock_nets {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::eco_frozen $net
    }
    foreach iterm [$net getITerms] {
      dict set kept_insts [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set kept_insts [$inst getName] $inst
    }
  }
  foreach inst [dict values $kept_insts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::eco_frozen $inst
    }
  }
  puts [format "Froze %d clock nets and %d cells on them, memories and blocks included" \
    [llength $clock_nets] [dict size $kept_insts]]
}

# Free what eco_freeze held, so that the database keeps the base's marks
proc eco_thaw {} {
  foreach object $::eco_frozen {
    $object setDoNotTouch 0
  }
}

# Master, place and orientation of every instance but fill
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Instances added, resized and moved since a snapshot
proc eco_changes {base} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $base $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $base $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed 0
  dict for {name entry} $base {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# Legalize the new and resized cells alone: every other cell is locked in
# its place for detailed placement and set back afterwards
proc eco_legalize {base} {
  set block [ord::get_db_block]
  set changes [eco_changes $base]
  set free [lsort -unique [concat [dict get $changes added] [dict get $changes resized]]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $free [$inst getName]] >= 0} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized [llength $free] new and resized cells with [llength $locked] others locked"
}

# Nets on the pins of the cells that the ECO added, resized or moved
proc eco_touched_nets {base} {
  set block [ord::get_db_block]
  set changes [eco_changes $base]
  set nets {}
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Count of the changes against the base, printed for the log
proc eco_report_changes {base} {
  set changes [eco_changes $base]
  puts [format "Against the base: %d cells added, %d resized, %d moved, %d removed, of %d" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [dict get $changes removed] [dict size $base]]
}

# Extracted wires of every corner from one file
proc eco_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Take the wires off nets, for the router to lay them again
proc eco_unroute {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "Took the wires off $count nets"
}

# Setup slack in the functional mode. The ECO's constraints leave the
# test controls free, so that hold repair covers the scan paths, and with
# them free some ends cannot meet the functional period whatever is done,
# such as scan paths that only shift at 10 ns.
proc eco_functional_setup {} {
  set controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $controls
  set slack [worst_slack -max]
  unset_case_analysis $controls
  return $slack
}

# Repair setup in the functional mode, if it fails
proc eco_repair_setup {} {
  set controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $controls
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves
  }
  unset_case_analysis $controls
}

# Whether functional setup and hold are met at every corner, and no data
# net is over its slew limit
proc eco_timing_met {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  return [expr {[eco_functional_setup] >= 0 && [worst_slack -min] >= 0 && ![string match *VIOLATED* $text]}]
}

# Worst hold slack and functional setup slack at each corner, and the
# slew limits, printed for the log
proc eco_report_timing {title} {
  puts "== $title"
  set controls [get_ports {scan_en test_mode}]
  foreach corner $::env(CORNERS) {
    set hold [worst_slack -min -scene $corner]
    set hold_total [total_negative_slack -min -scene $corner]
    set_case_analysis 0 $controls
    set setup [worst_slack -max -scene $corner]
    set setup_total [total_negative_slack -max -scene $corner]
    unset_case_analysis $controls
    puts [format "%s: functional setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner $setup $setup_total $hold $hold_total]
  }
  report_check_types -max_slew -violators -digits 1
}
