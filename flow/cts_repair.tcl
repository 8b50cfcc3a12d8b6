source flow/backend_common.tcl
open_corners $flow_dir/5_1_cts.odb
estimate_parasitics -placement
read_constraints
report_stage cts_tree
report_clock_sinks cts

buffer_bare_ports
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -max_utilization $repair_utilisation
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilisation -verbose

# hold is repaired here, on the placement estimate, which matched the extracted clock tree within 4 ps
# (run SO2), while global route reads the tree 30 ps slow. Short paths still lost up to 20 ps from this
# estimate to the extracted routes (649 endpoints at FF in run SO2), so the margin covers most of that,
# and the ECO after routing is left with what remains. A margin of 15 ps put 31,351 endpoints under it
# and stopped at the buffer limit after 24,892 hold buffers (RSZ-0060)
set hold_margin 10
set_opt_config -disable_buffer_pruning true
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $repair_utilisation \
  -max_passes $hold_passes -max_buffer_percent 30 -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_stage $flow_dir/5_2_cts.odb
