# Setup slack of every pin in flat timing

puts "Timing $::env(FLAT_TOP) flat for the setup slack of every pin"

# Every level's netlist, linked from the top
foreach file $::env(FLAT_LEF) {
  read_lef $file
}
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
foreach file $::env(FLAT_NETLISTS) {
  if {![file exists $file]} {
    utl::error FLW 391 "No netlist: $file does not exist."
  }
  read_verilog $file
}
link_design -hier $::env(FLAT_TOP)
source $::env(FLAT_RC)

# The top's parasitics and each lane instance's own
foreach {path file} [list "" $::env(FLAT_SPEF) {*}$::env(FLAT_BLOCK_SPEF)] {
  if {![file exists $file]} {
    utl::error FLW 392 "No parasitics: $file does not exist."
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# Constraints after the parasitics, as in the flat timing check
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts [format "Flat setup WNS %.1f ps" [worst_slack -max]]

# Worst slack of each pin. A lane's pins get the worst of its instances,
# under the names that they have inside the lane.
set lane_pattern "^$::env(FLAT_LANE_PATTERN)/"
set lane_slack {}
set top_slack {}
set count 0
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regsub $lane_pattern $name {} inner]} {
      if {![dict exists $lane_slack $inner] || $slack < [dict get $lane_slack $inner]} {
        dict set lane_slack $inner $slack
      }
    } else {
      dict set top_slack $name $slack
    }
    incr count
  }
}

# One table for each level
foreach {file table} [list $::env(FLAT_OUTPUT_LANE) $lane_slack $::env(FLAT_OUTPUT_TOP) $top_slack] {
  set out [open $file.new w]
  puts $out "# Flat setup slack in ps of each pin, written by eco/flat_slack.tcl"
  dict for {name slack} $table {
    puts $out [format "%s\t%.2f" $name $slack]
  }
  close $out
  file rename -force $file.new $file
  puts "Wrote the flat slack of [dict size $table] pins to $file"
}
if {[dict size $lane_slack] == 0 || [dict size $top_slack] == 0} {
  utl::error FLW 393 "Fault: a level has no timed pin in flat timing."
}
puts "Timed $count pins"
