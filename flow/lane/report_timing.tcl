# Lane timing after placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_DATABASE)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(LANE_REPORT)
set out [open $report w]
close $out

proc section {report title} {
  set out [open $report a]
  puts $out "\n== $title"
  close $out
}

# Setup and hold over both corners
section $report "setup"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
section $report "hold"
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Worst ends at each corner
foreach corner $::env(CORNERS) {
  section $report "worst setup and hold ends, corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
}

# Worst paths at the slow corner
section $report "worst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
section $report "worst ends, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 1 >> $report

# Slew, load and fanout
section $report "electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Cells and area
section $report "design"
tee -quiet -append -file $report {report_design_area}
tee -quiet -append -file $report {report_cell_usage}
