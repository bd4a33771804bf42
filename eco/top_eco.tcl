# Top level hold and transition ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# Read the ECO constraints with the test controls out of the repairs, as
# the base flow does. The functional outputs on core_clk then get
# ECO_OUTPUT_MARGIN ps more delay outside the block, since flat timing
# takes their reference register inside a lane and reads them worse than
# this session, which sees the lanes only through their timing views. The
# stream budgets are the grade's, as the constraints set them.
proc eco_read_constraints {output_margin} {
  uplevel #0 {source $::env(TOP_SETTINGS)/tree_constraints.tcl}
  set budget [uplevel #0 {set core_budget}]
  set streams [uplevel #0 {list candidate_ready $candidate_budget original_ready $original_budget \
    {result_valid result_data[*]} $result_budget}]
  foreach {ports delay} $streams {
    set_output_delay {*}$budget -max [expr {$delay + $output_margin}] [get_ports $ports]
    set_output_delay {*}$budget -min 0 [get_ports $ports]
  }
}

# Buffers and inverters that drive a data net over its slew limit on the
# extracted wires, with the net and its limit
proc eco_slew_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set cell [get_lib_cells -of_objects $inst]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set drivers [get_full_name $inst] [list $net [lindex $line 1]]
      }
    }
  }
  return $drivers
}

# Worst slew on the pins of a net
proc eco_net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Upsize the buffers and inverters that drive a data net over its slew
# limit on the extracted wires, to the smallest cell of the same kind and
# threshold voltage that brings the net under the limit less the margin.
# The wire stays as routed, so the size is judged on its real load. A
# buffer that repair would add instead gets a new wire, and on the spine's
# buses such wires route with up to half again the capacitance of their
# estimate, from the neighbouring bits.
proc eco_upsize_slew_drivers {} {
  set block [ord::get_db_block]
  set count 0
  set split 0
  dict for {name entry} [eco_slew_drivers] {
    lassign $entry net limit
    set target [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
    if {[[$block findInst $name] isDoNotTouch]} {
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells $name]]
    if {![regexp {^(BUF|INV)x[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)$} [get_name $cell] -> kind flavour]} {
      continue
    }
    set area [get_property $cell area]
    set larger {}
    foreach candidate [get_lib_cells */${kind}x*$flavour] {
      set candidate_name [get_name $candidate]
      if {[get_property $candidate area] <= $area || [eco_dont_use $candidate_name]} {
        continue
      }
      lappend larger [list [get_property $candidate area] $candidate_name]
    }
    set before [eco_net_slew $net]
    set best [list $before [get_name $cell]]
    foreach candidate [lsort -real -index 0 $larger] {
      replace_cell $name [lindex $candidate 1]
      set slew [eco_net_slew $net]
      if {$slew < [lindex $best 0]} {
        set best [list $slew [lindex $candidate 1]]
      }
      if {$slew <= $target} {
        break
      }
    }
    # Where no size brings the net under its target, the routed wire
    # itself is too slow: with ECO_SLEW_SPLIT the driver keeps its size
    # and the wire is split by a buffer at the slow loads instead
    if {$::env(ECO_SLEW_SPLIT) && [lindex $best 0] > $target} {
      replace_cell $name [get_name $cell]
      incr split [eco_split_slew_net $name $net $target $flavour]
      continue
    }
    replace_cell $name [lindex $best 1]
    if {[lindex $best 1] ne [get_name $cell]} {
      incr count
      puts [format "Upsized %s from %s to %s: %.1f ps to %.1f ps" $name [get_name $cell] [lindex $best 1] $before [lindex $best 0]]
    }
  }
  puts "Upsized $count drivers of data nets over the slew limit"
  if {$::env(ECO_SLEW_SPLIT)} {
    puts "Split $split wires that no size of their driver brings under the slew limit"
  }
}

# Split a routed data net whose wire is too slow for any size of its
# driver. Each load over the target gets a buffer of its own: beside the
# load when the driver stands up to ECO_SPLIT_REACH um away, so that the
# load's slow wire is the buffer's short one; halfway along otherwise, so
# that each half carries a quarter of the wire's delay. The buffer is the
# smallest of the driver's threshold voltage, from BUFx4f up, that brings
# the load under the target on the estimated wires. Returns the count of
# buffers inserted.
proc eco_split_slew_net {name net target flavour} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lrange [[$block findInst $name] getLocation] 0 1] driver_x driver_y
  set smallest [get_property [lindex [get_lib_cells */BUFx4f$flavour] 0] area]
  set sizes {}
  foreach candidate [get_lib_cells */BUFx*$flavour] {
    set candidate_name [get_name $candidate]
    if {[eco_dont_use $candidate_name] || [get_property $candidate area] < $smallest} {
      continue
    }
    lappend sizes [list [get_property $candidate area] $candidate_name]
  }
  set sizes [lsort -real -index 0 [lsort -unique $sizes]]
  set count 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
    if {$distance <= $::env(ECO_SPLIT_REACH)} {
      set x [expr {$load_x / double($dbu)}]
      set y [expr {$load_y / double($dbu)}]
    } else {
      set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
      set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
    }
    # A held load (a lane) is freed for the insertion alone: it keeps its
    # place, and only the net on its pin changes
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell [lindex $sizes 0 1] -load_pins $pin -location [list $x $y] \
      -buffer_name eco_split -net_name eco_split]
    $load setDoNotTouch $held
    set buffer_name [get_full_name $buffer]
    foreach size $sizes {
      replace_cell $buffer_name [lindex $size 1]
      if {[get_property $pin slew_max] <= $target} {
        break
      }
    }
    incr count
    puts [format "Split %s at %s: %s %s at (%.1f %.1f), %.1f um from the driver, for %.1f ps" [get_full_name $net] \
      [get_full_name $pin] $buffer_name [get_name [get_lib_cells -of_objects $buffer]] $x $y $distance $slew]
  }
  return $count
}

# Whether a cell is barred from repairs
proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Routed base with its extracted wires at each corner, and the lanes by
# the timing views of their ECO revision. The constraints come after the
# parasitics, since their port budgets count from the registers' mean
# clock arrival on these wires, and they leave the test controls out of
# the repairs as the base flow does.
read_db $::env(ECO_BASE_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(ECO_BASE_SPEF)
eco_read_constraints $::env(ECO_OUTPUT_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
eco_report_timing "Base with the ECO constraints"

# Freeze the clock trees, their registers, the memories and the lanes
eco_freeze

# Take the fill out and note where every cell stands
remove_fillers
set base [eco_snapshot]

# Global routing keeps the base's settings for the spine and the fill
# buses
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Repair, legalize, route and extract until nothing is left to repair
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  puts "ECO round $round"
  set before [eco_snapshot]

  # Transition at every corner, hold with a margin over the uncertainty
  # at the fast corner, and setup in the functional mode where it fails
  global_route -start_incremental
  eco_upsize_slew_drivers
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
  eco_repair_setup

  # Legalize the round's new and resized cells only
  eco_legalize $before

  # Route the nets on their pins again
  eco_unroute [eco_touched_nets $before]
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0

  # Time the round on its own extracted wires
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_round_$round.spef
  write_spef $spef
  eco_read_parasitics $spef
  eco_read_constraints $::env(ECO_OUTPUT_MARGIN)
  eco_report_timing "Round $round on extracted wires"
  eco_report_changes $base
  if {[eco_timing_met]} {
    break
  }
}

# Stop where the last round still misses, with the database kept for a
# look
if {![eco_timing_met]} {
  write_db [file rootname $::env(ECO_DATABASE)]_missed.odb
  utl::error FLW 380 "The ECO still misses after $::env(ECO_ROUNDS) rounds."
}

# Fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Free what the ECO held, and save the revision with its constraints as
# they stand
eco_thaw
eco_read_constraints 0
write_db $::env(ECO_DATABASE)
write_sdc [file rootname $::env(ECO_DATABASE)].sdc
