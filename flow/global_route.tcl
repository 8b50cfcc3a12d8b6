source flow/backend_common.tcl
source flow/repair_setup.tcl
open_corners $flow_dir/5_2_cts.odb
estimate_parasitics -placement
read_constraints

utl::teeFileBegin $reports/grt_first.txt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_congestion_first.rpt -verbose
utl::teeFileEnd
estimate_parasitics -global_routing
report_stage grt_first
report_clock_sinks grt_first

# repair on the routes' own parasitics, then route again. The incremental router stopped with
# GRT-0229 (edge usage 65535) in the setup repair, so the second route starts from scratch. Hold
# stays as repaired after the tree and is left to the ECO: global route put 48 ps more insertion on
# the tree than the placement estimate, where run SO1's extracted tree came within 2 ps of its own
# placement estimate (343.3 against 341.4 ps)
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_utilization $repair_utilisation
repair_setup
detailed_placement
check_placement -verbose

utl::teeFileBegin $reports/grt.txt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_congestion.rpt -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
report_stage grt
report_clock_sinks grt
write_stage $flow_dir/5_3_grt.odb
