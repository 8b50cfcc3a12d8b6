source flow/backend_common.tcl
source flow/repair_setup.tcl
open_corners $flow_dir/5_3_grt.odb
estimate_parasitics -placement
read_constraints

# short paths that the hold repair after the tree could not mend (RSZ-0064), mostly scan stages whose
# start's net also feeds a path without setup slack to spare, get a delay cell of their own at the
# endpoint, as long as its setup slack allows
proc pad_hold_endpoints {target passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::hold_pad_cell]
  set padded 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    # each search frees the paths of the last, so the endpoints are named before their setup is read
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $target -group_path_count 20000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {[string first / $name] >= 0} {
        lappend ends $name
      }
    }
    set names {}
    foreach name $ends {
      set setup [find_timing_paths -path_delay max -corner slow -to [get_pins $name]]
      if {![llength $setup] || [get_property [lindex $setup 0] slack] >= $::hold_pad_setup_room} {
        lappend names $name
      }
    }
    foreach name $names {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] ok x y
      set index [incr padded]
      set cell [odb::dbInst_create $block $master hold_pad_$index]
      set pad_net [odb::dbNet_create $block hold_pad_$index]
      $iterm disconnect
      $iterm connect $pad_net
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $pad_net
      place_at $cell $x $y
    }
    detailed_placement
    puts "hold pads: pass $pass, [llength $names] delay cells"
    if {![llength $names]} {
      break
    }
  }
}

# on the placement estimate, which reads the clock tree as extracted; global route reads it 30 ps slow.
# The target is the repair's own margin after the tree, and an endpoint gets a cell only with 60 ps of
# setup slack at SS, over twice the cell's delay there
set hold_pad_cell HB2xp67_ASAP7_75t_L
set hold_pad_setup_room 60
set hold_pad_target 10
set hold_pad_passes 3
pad_hold_endpoints $hold_pad_target $hold_pad_passes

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
