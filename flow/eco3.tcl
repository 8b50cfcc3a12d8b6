# a third post-route ECO round (make eco3; the finish stage takes it when FINISH_FROM = 5_7_eco3):
# flow/eco.tcl whose setup repair inserts no buffer. With buffering moves, the repair of this round
# stopped with RSZ-0074 (a tree built from the global routes of pkt_header[225]'s net reached 1 of its
# 2 pins). flow/repair_setup.tcl sets the moves as flow/eco.tcl sources it, so the list is held here
# by a trace on that variable
set eco3_moves {unbuffer sizeup swap}
set setup_moves $eco3_moves
trace add variable ::setup_moves write {apply {{args} {
  if {$::setup_moves ne $::eco3_moves} {
    puts "eco: setup moves held at $::eco3_moves"
    set ::setup_moves $::eco3_moves
  }
}}}
source flow/eco.tcl
