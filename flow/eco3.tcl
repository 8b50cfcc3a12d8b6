# the third post-route ECO round: flow/eco.tcl with two changes, for the path family that the second
# round's routes left at -7.9 ps in run F3 (link receiver's showing_head into the CRC slots' term_full)
#
# 1. Its setup repair inserts no buffer. In run F4 a first form of this round stopped with RSZ-0074 (a
#    tree built from the global routes of pkt_header[225]'s net reached 1 of its 2 pins) in a
#    buffering move, after sizing and pin swaps had taken the worst endpoint from -7.9 ps to +5.7 ps on
#    its estimate. flow/repair_setup.tcl sets the moves as flow/eco.tcl sources it, so the list is held
#    here by a trace on that variable.
# 2. Before the repair, a buffer on a path under the setup margin at SS that drives at least
#    eco3_min_loads pins, and stands more than eco3_reach um from their centre, is moved to that
#    centre. With 8 loads as the bound, a run of this round moved 15 buffers, the long-wire repeaters of
#    repair_design among them (8 to 11 loads, moved up to 82 um, which undoes their purpose), and was
#    stopped before its route; 16 leaves those in place. The moved buffers' nets keep their extracted
#    parasitics until they are routed again, so the repair that follows does not see the gain.
#    In F4's first form, the repair sized such a buffer (place30903, 52 loads at x 318 to
#    356 um, placed at x 311 um) and its routes again read 9.2 ps slower than the estimate
#    (+5.7 ps estimated, -3.5 ps extracted): its output wire reached every load from outside the
#    cluster, and 139 ps of the worst path lay between that buffer and one AND gate's input.
set eco3_moves {unbuffer sizeup swap}
set eco3_min_loads 16
set eco3_reach 10.0
set setup_moves $eco3_moves
trace add variable ::setup_moves write {apply {{args} {
  if {$::setup_moves ne $::eco3_moves} {
    puts "eco: setup moves held at $::eco3_moves"
    set ::setup_moves $::eco3_moves
  }
}}}

proc eco3_move_repeaters {} {
  set tree {}
  foreach net [tree_nets {clk reg_clk}] {
    dict set tree [$net getName] 1
  }
  # the buffers are listed before any edit, since an edit leaves the found paths stale
  set buffers {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::eco_setup_repair_margin] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $tree [$net getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      dict set buffers [$inst getName] [list $inst $net]
    }
  }
  set moved 0
  dict for {name entry} $buffers {
    lassign $entry inst net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] < $::eco3_min_loads} {
      continue
    }
    lassign [centre $loads] load_x load_y
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    if {$distance <= $::eco3_reach} {
      continue
    }
    place_at $inst $load_x $load_y
    puts [format "eco: buffer %s (%d loads) moved %.1f um to the centre of its loads" $name [llength $loads] $distance]
    incr moved
  }
  puts "eco: $moved buffers on paths under the setup margin moved to their loads"
  puts [format "eco: worst setup slack at SS after the moves %.1f ps" [sta::worst_slack -max -corner slow]]
}
# flow/eco.tcl calls repair_design once, after it has read the extraction and the constraints
trace add execution repair_design enter {apply {{args} eco3_move_repeaters}}

source flow/eco.tcl
