source flow/common.tcl
source flow/backend_settings.tcl
read_views
read_db $flow_dir/5_3_2_grt.odb
if {![grt::have_routes]} {
  error "5_3_2_grt.odb holds no global routes"
}
set_layers

# router set-up, then its passes on double-size clips (flow/route_steps.tcl)
source flow/route_steps.tcl
detailed_route \
  -single_step_dr \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 \
  -verbose 1
route_in_steps [ord::get_db_block] $route_end_iteration

check_antennas -report_file $reports/route_antennas.txt

source flow/net_names.tcl
rename_instance_nets
write_db $flow_dir/5_4_route.odb
