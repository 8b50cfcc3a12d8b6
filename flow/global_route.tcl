source flow/backend_common.tcl
open_corners $flow_dir/5_2_cts.odb
estimate_parasitics -placement
read_constraints

utl::teeFileBegin $reports/grt_first.txt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/grt_congestion_first.rpt -verbose
utl::teeFileEnd
estimate_parasitics -global_routing
report_stage grt_first

# clock nets that route slower than placement promised get a copy of their driver; the database is
# written and the repair runs in a session of its own, since the resizer crashes on cells made by odb
# in the same session
if {[repair_clock_slew global_routing 1]} {
  detailed_placement
}
write_stage $flow_dir/5_3_1_grt.odb
