source flow/common.tcl
open_stage $flow_dir/4_3_stitch.odb

# repair_design passes over nets that case analysis holds, yet these inputs switch between modes
estimate_parasitics -placement
foreach port $case_held_inputs {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin -max_wire_length $max_wire_length
foreach port $case_held_inputs {
  set_case_analysis 0 [get_ports $port]
}

# A cell that global placement leaves over a macro can lie more than the default search (27 um) from
# a legal row, since the queue macros are 28 um tall and their channels take no cells, so a failed
# legalisation is tried again with twice the vertical reach.
if {[catch {detailed_placement} message]} {
  puts "detailed placement: $message; again with a vertical reach of 54 um"
  detailed_placement -max_displacement {27 54}
}
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
write_db $flow_dir/4_place.odb
