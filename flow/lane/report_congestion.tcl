# Lane routing demand after placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_DATABASE)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Route globally on the lane's layers, without saving the routes
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(LANE_REPORT).rpt -allow_congestion -verbose
tee -quiet -file $::env(LANE_REPORT) {report_wire_length -net * -summary}
