# Lane timing and clock tree of a stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_DATABASE)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics of the stage: estimates on placed cells or global routes, or
# the extracted file of each corner
set parasitics $::env(LANE_PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}

set report $::env(LANE_REPORT)
close [open $report w]

proc section {report title} {
  set out [open $report a]
  puts $out "\n== $title"
  close $out
}

proc note {report text} {
  set out [open $report a]
  puts $out $text
  close $out
}

# Slack at each corner
foreach corner $::env(CORNERS) {
  section $report "slack, corner $corner"
  note $report [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Clock tree at each corner
foreach corner $::env(CORNERS) {
  section $report "clock latency and skew, corner $corner"
  tee -quiet -append -file $report [list report_clock_latency -scenes $corner -digits 1]
  tee -quiet -append -file $report [list report_clock_skew -setup -scenes $corner -digits 1]
  tee -quiet -append -file $report [list report_clock_skew -hold -scenes $corner -digits 1]
}

# Memory clock lead over the registers that write each memory, and the
# largest clock slew at each corner
# Late arrival of the rising clock edge at a pin, at one corner
proc pin_arrival {pin corner} {
  set text [with_output_to_variable output {report_arrival -scene $corner -digits 3 $pin}]
  if {![regexp {\(core_clk \^\) r [0-9.-]+:([0-9.-]+)} $output -> late]} {
    utl::error FLW 50 "No rising clock arrives at [get_full_name $pin]."
  }
  return $late
}

section $report "memory clock lead"
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set memory [get_cells [$inst getName]]
  set clock_pin [get_pins -of_objects $memory -filter "is_clock == 1"]
  set writers {}
  foreach start [get_fanin -to [get_pins -of_objects $memory -filter "direction == input"] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend writers $start
    }
  }
  foreach corner $::env(CORNERS) {
    set sum 0.0
    foreach writer $writers {
      set sum [expr {$sum + [pin_arrival $writer $corner]}]
    }
    set mean [expr {$sum / [llength $writers]}]
    set arrival [pin_arrival $clock_pin $corner]
    note $report [format "%s %s: clock at %.1f ps, writers (%d) at %.1f ps, lead %.1f ps" \
      [get_full_name $memory] $corner $arrival [llength $writers] $mean [expr {$mean - $arrival}]]
  }
}

# Worst paths at each corner
foreach corner $::env(CORNERS) {
  section $report "worst setup and hold ends, corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $report
}
section $report "worst setup path, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
section $report "worst hold path, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# Slew, load and fanout
section $report "electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Hold buffers against the cell area, taps included and memories and fill
# left out
section $report "hold buffers"
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
note $report [format "%d hold buffers, %.1f um2 of %.1f um2 of cells (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# Cells and area
section $report "design"
tee -quiet -append -file $report {report_design_area}
tee -quiet -append -file $report {report_cell_usage}
