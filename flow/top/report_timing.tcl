# Top timing after placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TOP_REPORT)
set out [open $report w]
close $out

proc section {report title} {
  set out [open $report a]
  puts $out "\n== $title"
  close $out
}

# Worst paths of the named ends, or a note that none was found
proc named_paths {report title pins} {
  section $report $title
  if {[llength $pins] == 0} {
    set out [open $report a]
    puts $out "no such pins"
    close $out
    return
  }
  report_checks -path_delay max -to $pins -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
}

proc known_paths {report mode} {
  named_paths $report "$mode: best-cost update, into the copies" [get_pins -hierarchical *best_copy*/D]
  named_paths $report "$mode: best-cost copies to the lanes" [get_pins u_lane*/best_cost*]
  named_paths $report "$mode: fill into the spine stages" [get_pins -hierarchical *u_fill_stage*/D]
  named_paths $report "$mode: fill from the spine stages to the lanes" [get_pins {u_lane*/fill_*}]
  named_paths $report "$mode: subblocks and original blocks to the lanes" [get_pins {u_lane*/subblock_* u_lane*/original_block*}]
  named_paths $report "$mode: costs from the lanes into the spine stages" [get_pins -hierarchical *u_cost_stage*/D]
  named_paths $report "$mode: reset into the lanes" [get_pins u_lane*/core_rst_n]
}

# Setup and hold with the flow's constraints, whose test controls are free
section $report "flow constraints: setup"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
section $report "flow constraints: hold"
report_worst_slack -min -digits 1 >> $report

section $report "flow constraints: worst ends of each group"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
section $report "flow constraints: worst path of each group"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
known_paths $report "flow constraints"

# The functional mode holds both test controls at 0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
section $report "functional mode: setup"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
section $report "functional mode: worst ends of each group"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
section $report "functional mode: worst path of each group"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
known_paths $report "functional mode"

# Slew, load and fanout
section $report "electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Cells and area
section $report "design"
tee -quiet -append -file $report {report_design_area}
tee -quiet -append -file $report {report_cell_usage}
