# setup repair on routed parasitics; this OpenROAD's repair_timing crashes (signal 11) once global
# routes exist, in setupMoveSequence with the default moves and after the main loop in its last gasp
# and critical-path Vt swap phases, so those are left out
set setup_moves {unbuffer sizeup swap buffer}

proc repair_setup {} {
  repair_timing -setup -sequence [join $::setup_moves ,] -skip_last_gasp -skip_crit_vt_swap -skip_vt_swap \
    -setup_margin $::setup_margin -max_utilization $::repair_utilisation -verbose
}
