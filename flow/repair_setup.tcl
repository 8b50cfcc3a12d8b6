# setup repair on routed parasitics; the default move sequence crashes this OpenROAD's repair_timing
# (signal 11 in setupMoveSequence) once global routes exist, while this one runs. The gate enables
# stop improving after about 200 iterations, so the repair is bounded to keep the stage near 30 minutes
set setup_moves {unbuffer sizeup swap buffer}
set setup_iterations 300

proc repair_setup {} {
  repair_timing -setup -sequence [join $::setup_moves ,] -setup_margin $::setup_margin -max_utilization $::repair_utilisation \
    -max_iterations $::setup_iterations -verbose
}
