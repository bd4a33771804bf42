# Setup slack at the lanes' pins in the top's own timing

puts "Timing the top with the lanes' views for the slack at their pins"

# The top's ECO revision with its wires, and the lanes by their views
foreach file $::env(PORT_LIBERTY) {
  read_liberty $file
}
read_db $::env(PORT_DATABASE)
source $::env(PORT_RC)
read_spef $::env(PORT_SPEF)

# The top's constraints with the tree built, in the functional mode
source $::env(TOP_SETTINGS)/tree_constraints.tcl
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "Top setup WNS %.1f ps" [worst_slack -max]]

# Worst slack of each lane pin over the lanes, by the pin's name
set slacks {}
foreach pin [get_pins -quiet -of_objects [get_cells $::env(PORT_LANES)]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    continue
  }
  regsub {^[^/]+/} [get_full_name $pin] {} name
  if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
    dict set slacks $name $slack
  }
}
if {[dict size $slacks] == 0} {
  utl::error FLW 390 "Fault: no lane pin is timed."
}
set out [open $::env(PORT_OUTPUT).new w]
puts $out "# Setup slack in ps at each lane pin in the top's own timing, written by eco/port_slack.tcl"
dict for {name slack} $slacks {
  puts $out [format "%s\t%.2f" $name $slack]
}
close $out
file rename -force $::env(PORT_OUTPUT).new $::env(PORT_OUTPUT)
puts "Wrote the slack of [dict size $slacks] lane pins to $::env(PORT_OUTPUT)"
