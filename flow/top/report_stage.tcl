# Top timing and clock tree of a stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the stage: estimates on placed cells or global routes, or
# wires extracted here or in a file, read for each corner. They come before
# the constraints, whose port delays count from the register nearest the
# mean clock arrival with these wires.
set parasitics $::env(TOP_PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$parasitics eq "extraction"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(TOP_REPORT)].spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set report $::env(TOP_REPORT)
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

proc slack_line {corner} {
  return [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Slack at each corner with the flow's constraints, whose test controls
# are free, and in the functional mode, which holds them at 0
foreach corner $::env(CORNERS) {
  section $report "slack, flow constraints, corner $corner"
  note $report [slack_line $corner]
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
foreach corner $::env(CORNERS) {
  section $report "slack, functional mode, corner $corner"
  note $report [slack_line $corner]
}
foreach corner $::env(CORNERS) {
  section $report "worst setup and hold ends, functional mode, corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $report
}
section $report "worst setup paths, functional mode, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
section $report "worst hold paths, functional mode, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Clock tree at each corner, at the top's own registers and with the
# lanes' inner trees as their views give them
foreach corner $::env(CORNERS) {
  section $report "clock latency and skew, corner $corner"
  tee -quiet -append -file $report [list report_clock_latency -scenes $corner -digits 1]
  tee -quiet -append -file $report [list report_clock_skew -setup -scenes $corner -digits 1]
  tee -quiet -append -file $report [list report_clock_skew -hold -scenes $corner -digits 1]
  section $report "clock latency and skew with the lanes' inner trees, corner $corner"
  tee -quiet -append -file $report [list report_clock_latency -include_internal_latency -scenes $corner -digits 1]
  tee -quiet -append -file $report [list report_clock_skew -setup -include_internal_latency -scenes $corner -digits 1]
  tee -quiet -append -file $report [list report_clock_skew -hold -include_internal_latency -scenes $corner -digits 1]
}

# Late arrival of the rising clock edge at a pin, at one corner
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    utl::error FLW 95 "No rising core_clk edge arrives at [get_full_name $pin]."
  }
  return $late
}

proc pin_slew {pin corner} {
  return [get_property [get_pins $pin] slew_max]
}

# The lane's inner clock tree as its view gives it: the rising
# max_clock_tree_path of the clock pin, at the slew on the pin
proc inner_latency {library slew} {
  set text [read [set handle [open $library]]]
  close $handle
  if {![regexp {template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    utl::error FLW 96 "$library has no slew index for its clock tree path."
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
    utl::error FLW 97 "$library has no max_clock_tree_path."
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# Registers of the top in core_clk, and the lanes, memories and their
# writers
set block [ord::get_db_block]
set core_registers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && [string match *core_clk* [get_property [get_property $pin clocks] full_name]]} {
    lappend core_registers $pin
  }
}

section $report "lanes against the top's registers"
foreach corner $::env(CORNERS) {
  set sum 0.0
  foreach pin $core_registers {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  set mean [expr {$sum / [llength $core_registers]}]
  note $report [format "%s: %d top registers in core_clk, mean clock arrival %.1f ps" $corner [llength $core_registers] $mean]
  set library $::env(TOP_LANE_LIBERTY_[string toupper $corner])
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "axinite_lane"} {
      continue
    }
    set pin "[$inst getName]/core_clk"
    set arrival [pin_arrival $pin $corner]
    set slew [pin_slew $pin $corner]
    set inner [inner_latency $library $slew]
    note $report [format "%s %s: pin at %.1f ps, slew %.1f ps, inner tree %.1f ps, registers at %.1f ps, %+.1f ps from the top's mean" \
      $corner [$inst getName] $arrival $slew $inner [expr {$arrival + $inner}] [expr {$arrival + $inner - $mean}]]
  }
}

section $report "memory clock lead"
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set memory [get_cells [$inst getName]]
  set clock_pin [get_pins -of_objects $memory -filter "is_clock == 1"]
  set writers {}
  foreach start [get_fanin -to [get_pins -of_objects $memory -filter "direction == input"] -startpoints_only] {
    if {[get_property $start is_register_clock] && [get_cells -of_objects $start] ne $memory} {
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

# Slew, load and fanout
section $report "electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Hold buffers and SLVT against the top's own cells, taps included and
# lanes, memories and fill left out
section $report "hold buffers and threshold voltages"
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
note $report [format "%d hold buffers, %.1f um2 of %.1f um2 of the top's cells (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
note $report [format "%d SLVT cells of %d (%.1f%%)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

# Cells and area
section $report "design"
tee -quiet -append -file $report {report_design_area}
tee -quiet -append -file $report {report_cell_usage}
