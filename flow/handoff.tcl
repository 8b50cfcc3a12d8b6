source flow/backend_common.tcl

set view $::env(HANDOFF_VIEW)
set view_dir $::env(HANDOFF_DIR)
file mkdir $view_dir

set odb $flow_dir/6_final.odb
if {[info exists ::env(HANDOFF_ODB)]} {
  set odb $::env(HANDOFF_ODB)
}
set spef $flow_dir/6_final.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
}

# libraries: both corners for the abstract and the constraints, as sign-off reads them. A timing model
# gets its own corner alone, because with several loaded the fast model takes the slow clock-to-output
if {$view eq "abstract"} {
  open_corners $odb
} else {
  foreach lib [liberty_files [string toupper $view]] {
    read_liberty $lib
  }
  read_db $odb
}

# parasitics; an empty HANDOFF_SPEF times a database without routes on placement estimates
if {$spef eq ""} {
  set_parasitics
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# abstract and constraints, or a timing model
if {$view eq "abstract"} {
  read_constraints
  write_sdc -no_timestamp $view_dir/$top.sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
} else {
  # the clock ports are read without the neighbour's driving cell, which write_timing_model would add to every arc
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports {}
    foreach port [sta::get_ports_error ports [lindex $args end]] {
      if {[get_full_name $port] ni {clk reg_clk}} {
        lappend ports $port
      }
    }
    if {[llength $ports]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  read_constraints
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${top}_$view -cell_name $top $view_dir/${top}_$view.lib
}
