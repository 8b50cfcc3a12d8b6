source flow/backend_common.tcl
source flow/repair_setup.tcl
open_corners $flow_dir/5_3_1_grt.odb
estimate_parasitics -placement
read_constraints

utl::teeFileBegin $reports/grt_before_repair.txt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_congestion_before_repair.rpt -verbose
utl::teeFileEnd

# repair on the routes' own parasitics, then legalise and route from the start
estimate_parasitics -global_routing
repair_design -max_utilization $repair_utilisation
repair_setup

# hold repair on global-route parasitics ran for over 40 minutes here and stalled at -137 ps of TNS
# while it kept adding cells, so hold is repaired after the tree and again on the extracted routes
detailed_placement
check_placement -verbose

utl::teeFileBegin $reports/grt.txt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_congestion.rpt -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
report_stage grt
write_stage $flow_dir/5_3_grt.odb
