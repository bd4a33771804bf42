# Top routing demand after placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Route globally on the top's layers, without saving the routes
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(TOP_REPORT).rpt -allow_congestion -verbose
tee -quiet -file $::env(TOP_REPORT) {report_wire_length -net * -summary}
