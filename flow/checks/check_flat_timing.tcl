# Flat timing across the hierarchy

set top $::env(CHECK_TOP)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
set paths $::env(CHECK_PATHS)
puts "Timing $top flat in mode $mode at corner $corner"

# Every level's final netlist, linked from the top
foreach file $::env(CHECK_LEF) {
  read_lef $file
}
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}
foreach file $::env(CHECK_NETLISTS) {
  if {![file exists $file]} {
    utl::error FLW 361 "No netlist: $file does not exist."
  }
  read_verilog $file
}
link_design -hier $top
source $::env(CHECK_RC)

# The top's parasitics, and each block instance's own
foreach {path file} [list "" $::env(CHECK_SPEF) {*}$::env(CHECK_BLOCK_SPEF)] {
  if {![file exists $file]} {
    utl::error FLW 362 "No parasitics: $file does not exist."
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# The constraints come after the parasitics: their port budgets count from
# the register nearest the mean clock arrival, which the helper that they
# source measures as it is read. Read before the parasitics, every arrival
# was that of ideal wires, and the reference register another than
# sign-off's (14 ps earlier on the top's input ports).
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Nets with loads that no file annotates
set missing [with_output_to_variable output {report_parasitic_annotation}]
puts $output

# Worst paths of each check to the report
set setup [worst_slack -max]
set hold [worst_slack -min]
set out [open $report w]
puts $out "Flat timing of $top, mode $mode, corner $corner"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
close $out
report_checks -path_delay max -group_path_count $paths -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count $paths -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Output ports: the worst ends, and for each port or bus the worst path
# with its clock paths laid out, from the clock port to the launching
# register and to the register that the budget counts from
set out [open $report a]
puts $out "\nWorst setup ends at the output ports"
close $out
report_checks -path_delay max -to [all_outputs] -group_path_count $paths -format end -digits 1 >> $report
set buses {}
foreach port [all_outputs] {
  dict set buses [regsub {\[\d+\]$} [get_full_name $port] {}] 1
}
foreach bus [lsort [dict keys $buses]] {
  set out [open $report a]
  puts $out "\nWorst setup path to $bus"
  close $out
  report_checks -path_delay max -to [get_ports -quiet [list $bus ${bus}\[*\]]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

puts [format "%s, mode %s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps; paths in %s" \
  $top $mode $corner $setup $hold $report]
# A revision that must keep a setup margin gives its floor
set floor 0
if {[info exists ::env(CHECK_SETUP_FLOOR)] && $::env(CHECK_SETUP_FLOOR) ne ""} {
  set floor $::env(CHECK_SETUP_FLOOR)
}
if {$setup < $floor || $hold < 0} {
  utl::error FLW 363 [format "Fault: slack under its floor in mode %s at corner %s: setup %.1f ps (floor %.1f), hold %.1f ps" \
    $mode $corner $setup $floor $hold]
}
puts "Flat timing passes in mode $mode at corner $corner"
