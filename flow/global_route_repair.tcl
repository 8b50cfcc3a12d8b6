source flow/backend_common.tcl
source flow/repair_setup.tcl
open_corners $flow_dir/5_3_pad.odb
estimate_parasitics -placement
read_constraints

# the route of the last stage again, which is the same for the same database, then a second round
# of repair on it: the first round's reroute left 38 slew misses and took setup from its estimate
# of -18 ps to -83 ps
global_route -congestion_iterations $congestion_iterations -verbose
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_utilization $repair_utilisation
repair_setup
detailed_placement
check_placement -verbose

utl::teeFileBegin $reports/grt_repair.txt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_repair_congestion.rpt -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
report_stage grt_repair
report_clock_sinks grt_repair
write_stage $flow_dir/5_3_2_grt.odb
