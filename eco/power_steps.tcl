# Steps of the power recovery shared by both levels

# Read the cell libraries that the database lacks, such as the RVT cells
# that the recovery swaps to
proc power_read_libraries {} {
  set have {}
  foreach library [[ord::get_db] getLibs] {
    lappend have [$library getName]
  }
  foreach file $::env(ADDITIONAL_LEFS) {
    if {[file rootname [file tail $file]] ni $have} {
      read_lef -library $file
    }
  }
}

# A table of names and values, one pair to a line, from a file that a
# stage before wrote: the mean leakage in nW of each cell at the typical
# corner, at which sign-off reads power, or the flat setup slack in ps of
# each pin
proc power_read_table {file} {
  set table {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [split $line \t] name value
    dict set table $name $value
  }
  close $handle
  if {[dict size $table] == 0} {
    utl::error FLW 394 "Fault: nothing in $file."
  }
  return $table
}

# Outline, pin shapes and metal and via obstructions of a master, to
# compare twins by. The threshold implants differ between twins by design.
proc power_footprint {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shape [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shape
}

# The same cell at the next higher threshold voltage (SLVT to LVT, LVT to
# RVT), if it has the same outline and pin shapes and a timing view, so
# that it takes the cell's place with no wire moving; else an empty string
proc power_twin {master_name} {
  if {[dict exists $::power_twins $master_name]} {
    return [dict get $::power_twins $master_name]
  }
  set twin ""
  if {[regexp {^(.+_ASAP7_75t_)(SL|L)$} $master_name -> stem flavour]} {
    set name $stem[dict get {SL L L R} $flavour]
    set db [ord::get_db]
    set master [$db findMaster $master_name]
    set candidate [$db findMaster $name]
    if {$candidate ne "NULL" && [llength [get_lib_cells -quiet */$name]] > 0} {
      if {[power_footprint $master] eq [power_footprint $candidate]} {
        set twin $name
      } else {
        puts "Kept $master_name: $name differs in outline or pin shapes"
      }
    }
  }
  dict set ::power_twins $master_name $twin
  return $twin
}

# Instances that drive a pin, by name
proc power_drivers_of {pin} {
  set names {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -quiet -of_objects $driver]
    if {$inst ne ""} {
      lappend names [get_full_name $inst]
    }
  }
  return $names
}

# Cells that drive an input pin of the blocks whose masters match
# POWER_KEPT_BLOCKS, and the cells that drive those. A lane's timing view
# limits the slew at its input pins to 78 to 110 ps, below the 120 ps of
# the constraints, and these cells keep the slew there as it is.
proc power_block_drivers {} {
  set kept {}
  if {![info exists ::env(POWER_KEPT_BLOCKS)] || $::env(POWER_KEPT_BLOCKS) eq ""} {
    return $kept
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(POWER_KEPT_BLOCKS) [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      foreach driver [power_drivers_of $pin] {
        dict set kept $driver 1
        foreach input [get_pins -quiet -of_objects [get_cells $driver] -filter "direction == input"] {
          foreach upstream [power_drivers_of $input] {
            dict set kept $upstream 1
          }
        }
      }
    }
  }
  puts "Kept [dict size $kept] cells that drive the inputs of $::env(POWER_KEPT_BLOCKS) or their drivers"
  return $kept
}

# Cells that may be swapped: every cell that the freeze left free, but
# fill, taps, decaps and the drivers of the kept blocks, that has a twin
proc power_candidates {} {
  set candidates {}
  set kept [power_block_drivers]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    if {[dict exists $kept [$inst getName]]} {
      continue
    }
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      continue
    }
    if {[power_twin [$master getName]] ne ""} {
      lappend candidates [$inst getName]
    }
  }
  return $candidates
}

# Functional setup slack of every timed pin of the cells that the freeze
# left free, by the pin's name as the timer gives it. Every path that a
# swap can slow passes through such a cell.
proc power_pin_slacks {} {
  set slacks {}
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isFiller]} {
      lappend names [$inst getName]
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $names]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
      continue
    }
    dict set slacks [get_full_name $pin] $slack
  }
  return $slacks
}

# Lowest slack that each pin may fall to: POWER_SETUP_MARGIN on the
# level's own timing, and POWER_FLAT_MARGIN in flat timing, which the
# pin's fall in its own timing is taken to lower by as much. A pin below
# either margin already may not fall at all.
proc power_floors {flat} {
  set floors {}
  set slacks [power_pin_slacks]
  dict for {pin slack} $slacks {
    set allowance [expr {$slack - $::env(POWER_SETUP_MARGIN)}]
    set flat_name [string map {\\ {}} $pin]
    if {[dict exists $flat $flat_name]} {
      set allowance [expr {min($allowance, [dict get $flat $flat_name] - $::env(POWER_FLAT_MARGIN))}]
    }
    dict set floors $pin [expr {$slack - max(0.0, $allowance)}]
  }
  if {[info exists ::env(POWER_PORT_SLACK)] && $::env(POWER_PORT_SLACK) ne ""} {
    set floors [power_port_floors $floors $slacks $::env(POWER_PORT_SLACK)]
  }
  return $floors
}

# Raise the floors of the pins on paths from and to the level's ports to
# what the top's own timing leaves at each port. The top times a lane
# through its timing view, whose arcs carry every change inside the lane,
# and on some ports (core_rst_n, which has 383 ps of slack in the lane's
# own timing and 74 ps at the top) the lane's budgets are far wider than
# what the top leaves it.
proc power_port_floors {floors slacks file} {
  set table [power_read_table $file]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set raised 0
  dict for {name port_slack} $table {
    set port [get_ports -quiet $name]
    if {$port eq "" || $name in $clocks} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cone [get_fanout -from $port -flat]
    } else {
      set cone [get_fanin -to $port -flat]
    }
    set allowance [expr {max(0.0, $port_slack - $::env(POWER_FLAT_MARGIN))}]
    foreach pin $cone {
      set pin_name [get_full_name $pin]
      if {![dict exists $floors $pin_name]} {
        continue
      }
      set floor [expr {[dict get $slacks $pin_name] - $allowance}]
      if {$floor > [dict get $floors $pin_name]} {
        dict set floors $pin_name $floor
        incr raised
      }
    }
  }
  puts "Raised the floors of $raised pins on paths through the ports to the top's slack at them"
  return $floors
}

# Slack that a cell has left over the floors of its pins
proc power_headroom {name floors} {
  set headroom 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    set pin_name [get_full_name $pin]
    if {![dict exists $floors $pin_name]} {
      continue
    }
    set slack [get_property $pin slack_max]
    set headroom [expr {min($headroom, $slack - [dict get $floors $pin_name])}]
  }
  return $headroom
}

# Swap one batch: the cells with at least POWER_HEADROOM ps over their
# floors, largest leakage saving first. Returns each swapped cell with
# its former master.
proc power_swap_batch {candidates floors leakage} {
  set eligible {}
  foreach name $candidates {
    if {[dict exists $::power_refused $name] && [dict get $::power_refused $name] >= $::env(POWER_TRIES)} {
      continue
    }
    set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
    set twin [power_twin $master]
    if {$twin eq ""} {
      continue
    }
    foreach cell [list $master $twin] {
      if {![dict exists $leakage $cell]} {
        utl::error FLW 396 "Fault: no leakage for $cell."
      }
    }
    if {[power_headroom $name $floors] < $::env(POWER_HEADROOM)} {
      continue
    }
    lappend eligible [list [expr {[dict get $leakage $master] - [dict get $leakage $twin]}] $name $master $twin]
  }
  set swapped {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $eligible] 0 [expr {$::env(POWER_BATCH) - 1}]] {
    lassign $entry saving name master twin
    replace_cell $name $twin
    dict set swapped $name [list $master $twin $saving]
  }
  return $swapped
}

# Put a swapped cell back. A later batch may try it again, once its
# paths have been timed with the swaps that stayed, and it is not tried
# after POWER_TRIES set-backs.
proc power_set_back {name} {
  upvar 1 swapped swapped
  replace_cell $name [lindex [dict get $swapped $name] 0]
  dict unset swapped $name
  dict incr ::power_refused $name
}

# Worst setup path through a pin, or from or to it where the pin starts
# or ends its paths
proc power_worst_path {pin} {
  foreach option {-through -to -from} {
    set path [lindex [find_timing_paths $option $pin -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
      return $path
    }
  }
  utl::error FLW 398 "Fault: no path through [get_full_name $pin], which has [get_property $pin slack_max] ps."
}

# Cells of the batch on a path or on the nets along it: those on the path
# slow it down, those beside it load its nets
proc power_batch_cells_on_path {path swapped} {
  set on_path {}
  set beside {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [dict exists $swapped [get_full_name $inst]]} {
      dict set on_path [get_full_name $inst] 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      set other_inst [get_cells -quiet -of_objects $other]
      if {$other_inst ne "" && [dict exists $swapped [get_full_name $other_inst]]} {
        dict set beside [get_full_name $other_inst] 1
      }
    }
  }
  if {[dict size $on_path] > 0} {
    return [dict keys $on_path]
  }
  return [dict keys $beside]
}

# Worst slew on the pins of the nets that the batch drives, and of the
# nets that their loads drive
proc power_slew_misses {swapped target} {
  set nets {}
  dict for {name entry} $swapped {
    foreach output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq "" || [catch {get_full_name $net} net_name]} {
        continue
      }
      dict lappend nets $net_name $name
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_inst [get_cells -quiet -of_objects $load]
        if {$load_inst eq ""} {
          continue
        }
        set load_cell [get_lib_cells -quiet -of_objects $load_inst]
        if {$load_cell eq "" || [get_property $load_cell is_macro]} {
          continue
        }
        foreach load_output [get_pins -quiet -of_objects $load_inst -filter "direction == output"] {
          # An unconnected output has a net object with no name
          foreach load_net [get_nets -quiet -of_objects $load_output] {
            if {![catch {get_full_name $load_net} load_net_name]} {
              dict lappend nets $load_net_name $name
            }
          }
        }
      }
    }
  }
  set misses {}
  dict for {net_name owners} $nets {
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
      if {[get_property $pin slew_max] > $target} {
        foreach owner $owners {
          dict set misses $owner 1
        }
        break
      }
    }
  }
  return [dict keys $misses]
}

# Drivers of pins over their slew limit, the lowest of the constraints'
# and the Liberty's, and the cells that drive those
proc power_slew_limit_misses {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set cells {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [lindex $line 0]]
    }
    if {$pin eq ""} {
      continue
    }
    foreach driver [power_drivers_of $pin] {
      dict set cells $driver 1
      foreach input [get_pins -quiet -of_objects [get_cells $driver] -filter "direction == input"] {
        foreach upstream [power_drivers_of $input] {
          dict set cells $upstream 1
        }
      }
    }
  }
  return [dict keys $cells]
}

# Drivers of pins over their capacitance limit
proc power_capacitance_misses {} {
  with_output_to_variable text {report_check_types -max_capacitance -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin ne ""} {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $drivers]
}

# Set back the batch's cells until every pin keeps its floor, hold keeps
# its floor at every corner, and no net that the batch drives or slows
# passes the slew target or a capacitance limit. On a path that falls
# below a floor, the batch's cell with the smallest saving is set back
# first, and the path is timed again before the next. Returns the count
# set back.
proc power_settle {floors hold_floor} {
  upvar 1 swapped swapped
  set set_back 0
  set slew_target [expr {$::env(POWER_SLEW_LIMIT) * (1.0 - $::env(POWER_SLEW_MARGIN) / 100.0)}]

  # Transition and capacitance, cell by cell
  foreach name [concat [power_slew_misses $swapped $slew_target] [power_capacitance_misses]] {
    if {[dict exists $swapped $name]} {
      power_set_back $name
      incr set_back
    }
  }

  # Slew over a pin's own limit, set back the batch's cells behind it, or
  # else an earlier batch's
  set misses [power_slew_limit_misses]
  if {[llength $misses] > 0} {
    set found 0
    foreach name $misses {
      if {[dict exists $swapped $name]} {
        power_set_back $name
        incr set_back
        set found 1
      }
    }
    if {!$found} {
      foreach name $misses {
        if {[dict exists $::power_kept $name]} {
          replace_cell $name [lindex [dict get $::power_kept $name] 0]
          dict unset ::power_kept $name
          dict incr ::power_refused $name
          puts "Set back $name, kept by an earlier batch, for a slew over its limit"
          incr set_back
        }
      }
    }
    if {[llength [power_slew_limit_misses]] > 0} {
      utl::error FLW 389 "Fault: a slew stays over its limit after the batch's swaps behind it were set back."
    }
  }

  # Setup and hold, path by path. Setting a cell back makes no new setup
  # miss, so the misses of one scan are worked off before the next.
  for {set pass 1} {$pass <= 1000} {incr pass} {
    set misses [power_setup_misses [dict keys $floors] $floors]
    set hold_paths {}
    if {[worst_slack -min] < $hold_floor} {
      set hold_paths [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 50]
    }
    if {[llength $misses] == 0 && [llength $hold_paths] == 0} {
      return $set_back
    }
    while {[llength $misses] > 0} {
      foreach pin $misses {
        set floor [dict get $floors $pin]
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack >= $floor - 0.1} {
          continue
        }
        set path [power_worst_path [get_pins $pin]]
        set name [power_least_saving [power_batch_cells_on_path $path $swapped] $swapped]

        # A pin can also fall with no cell of the batch on or beside its
        # worst path. A cell that an earlier batch kept is then set back
        # to the ECO revision's master.
        if {$name eq ""} {
          set name [power_least_saving [power_batch_cells_on_path $path $::power_kept] $::power_kept]
          if {$name eq ""} {
            utl::error FLW 397 [format "Fault: %s fell to %.2f ps, under its floor of %.2f ps, with no swapped cell on or beside its worst path." \
              $pin $slack $floor]
          }
          replace_cell $name [lindex [dict get $::power_kept $name] 0]
          dict unset ::power_kept $name
          dict incr ::power_refused $name
          puts [format "Set back %s, kept by an earlier batch, for %s at %.2f ps under its floor of %.2f ps" $name $pin $slack $floor]
          incr set_back
          continue
        }
        power_set_back $name
        incr set_back
      }
      set misses [power_setup_misses $misses $floors]
    }
    foreach path $hold_paths {
      set name [power_least_saving [power_batch_cells_on_path $path $swapped] $swapped]
      if {$name ne ""} {
        power_set_back $name
        incr set_back
      }
    }
  }
  utl::error FLW 399 "Fault: the batch did not settle in 1000 passes."
}

# Pins of a list under their floors
proc power_setup_misses {pins floors} {
  set misses {}
  foreach pin $pins {
    if {[get_property [get_pins $pin] slack_max] < [dict get $floors $pin] - 0.1} {
      lappend misses $pin
    }
  }
  return $misses
}

# The cell of a list that saves least
proc power_least_saving {names swapped} {
  set least ""
  foreach name $names {
    if {$least eq "" || [lindex [dict get $swapped $name] 2] < [lindex [dict get $swapped $least] 2]} {
      set least $name
    }
  }
  return $least
}

# Count of cells and leakage in nW by threshold voltage, from the table
proc power_vt_summary {leakage} {
  set summary {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      continue
    }
    if {[[$inst getMaster] isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
      continue
    }
    dict incr summary ${flavour}_cells
    if {![dict exists $summary ${flavour}_nw]} {
      dict set summary ${flavour}_nw 0.0
    }
    dict set summary ${flavour}_nw [expr {[dict get $summary ${flavour}_nw] + [dict get $leakage $master]}]
  }
  return $summary
}

# Print the cells and leakage of each threshold voltage
proc power_report_vt {title leakage} {
  set summary [power_vt_summary $leakage]
  set line "$title:"
  foreach flavour {SL L R} {
    set cells [expr {[dict exists $summary ${flavour}_cells] ? [dict get $summary ${flavour}_cells] : 0}]
    set nw [expr {[dict exists $summary ${flavour}_nw] ? [dict get $summary ${flavour}_nw] : 0.0}]
    append line [format " %s %d cells %.4f mW," $flavour $cells [expr {$nw / 1e6}]]
  }
  puts [string trimright $line ,]
}

# Swap cells to the higher threshold voltage in batches, each timed
# again and settled before the next, until no cell has headroom left
proc power_recover {flat_file leakage_file} {
  set ::power_twins {}
  set ::power_refused {}
  set ::power_kept {}
  set leakage [power_read_table $leakage_file]
  set flat [power_read_table $flat_file]

  # Setup in the functional mode. POWER_HOLD_CONTROLS = 0 leaves the test
  # controls free, as a lane's timing views are written: the top then
  # times the lane's paths from its reset and test pins through arcs that
  # no case analysis at the top can select.
  set controls [get_ports {scan_en test_mode}]
  if {$::env(POWER_HOLD_CONTROLS)} {
    set_case_analysis 0 $controls
  }
  set floors [power_floors $flat]
  set hold_floor [expr {min([worst_slack -min], $::env(POWER_HOLD_FLOOR))}]
  set candidates [power_candidates]
  puts [format "Recovering power on %d cells, %d pins with floors, hold floor %.1f ps" \
    [llength $candidates] [dict size $floors] $hold_floor]
  power_report_vt "Before the recovery" $leakage

  for {set batch 1} {$batch <= $::env(POWER_BATCHES)} {incr batch} {
    set swapped [power_swap_batch $candidates $floors $leakage]
    if {[dict size $swapped] == 0} {
      break
    }
    set tried [dict size $swapped]
    set set_back [power_settle $floors $hold_floor]
    set counts {}
    set saving 0.0
    dict for {name entry} $swapped {
      lassign $entry master twin cell_saving
      regexp {_(SL|L)$} $master -> flavour
      dict incr counts $flavour
      set saving [expr {$saving + $cell_saving}]
    }
    dict for {name entry} $swapped {
      if {[dict exists $::power_kept $name]} {
        lset entry 0 [lindex [dict get $::power_kept $name] 0]
        lset entry 2 [expr {[lindex $entry 2] + [lindex [dict get $::power_kept $name] 2]}]
      }
      dict set ::power_kept $name $entry
    }
    puts [format "Power batch %d: %d tried, %d set back, %d kept (SLVT to LVT %d, LVT to RVT %d), %.4f mW less leakage, setup WNS %.1f ps, hold WNS %.1f ps" \
      $batch $tried $set_back [dict size $swapped] \
      [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}] [expr {[dict exists $counts L] ? [dict get $counts L] : 0}] \
      [expr {$saving / 1e6}] [worst_slack -max] [worst_slack -min]]
  }
  set refused 0
  dict for {name tries} $::power_refused {
    if {$tries >= $::env(POWER_TRIES)} {
      incr refused
    }
  }
  set kept_saving 0.0
  dict for {name entry} $::power_kept {
    set kept_saving [expr {$kept_saving + [lindex $entry 2]}]
  }
  puts [format "Swapped %d cells, %.4f mW less leakage by the table, %d set back for good" \
    [dict size $::power_kept] [expr {$kept_saving / 1e6}] $refused]
  power_report_vt "After the recovery" $leakage

  # What is left: the cells that could still be swapped, by why they were not
  set left {}
  foreach name $candidates {
    set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
    set twin [power_twin $master]
    if {$twin eq ""} {
      continue
    }
    set reason [expr {[dict exists $::power_refused $name] ? "set back" : "with no headroom"}]
    dict lappend left $reason [expr {[dict get $leakage $master] - [dict get $leakage $twin]}]
  }
  dict for {reason savings} $left {
    puts [format "Left %s: %d cells, %.4f mW of leakage" $reason [llength $savings] \
      [expr {[tcl::mathop::+ 0.0 {*}$savings] / 1e6}]]
  }

  # The paths that ended the recovery
  puts "Worst functional setup paths after the recovery"
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -digits 1 -fields {slew cap}
  if {$::env(POWER_HOLD_CONTROLS)} {
    unset_case_analysis $controls
  }
}
