source flow/backend_common.tcl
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

# on the placement estimate, which reads the clock tree as extracted, where global route reads it
# 30 ps slow. The target is the repair's own margin after the tree, and an endpoint gets a cell only
# with 60 ps of setup slack at SS, over twice the cell's delay there. The cells are made in odb,
# outside the resizer, so global route runs in a session of its own: in this one the estimator lost
# track of them (EST-0104)
set hold_pad_cell HB2xp67_ASAP7_75t_L
set hold_pad_setup_room 60
set hold_pad_target 10
set hold_pad_passes 3
pad_hold_endpoints $hold_pad_target $hold_pad_passes

estimate_parasitics -placement
report_stage pads
write_stage $flow_dir/5_3_pad.odb
