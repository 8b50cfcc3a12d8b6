source flow/backend_common.tcl
source flow/repair_setup.tcl

# the ECO's own settings, kept here so that a change to them reruns only this stage: slew target of
# tree nets in ps, and one more size step for each eco_clock_slew_step ps over it; slew margin of the
# repair in percent, against the data slew limit in ps that the kit's Liberty and the specification
# share; the most loads that one new slew buffer drives; setup and hold margins in ps
set eco_clock_slew_target 55
set eco_clock_slew_step 5
set eco_slew_margin 5
set eco_slew_limit 320
set eco_slew_group 12
set eco_setup_margin 6
set eco_hold_margin 6
# a round of the ECO: the routed database that it starts from, the stage that it writes, the name
# of its reports, and whether it may move tree drivers. The first round starts from the detailed
# route; the second (make eco2) from the first round's routed result, with no driver moved (run E7)
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_from [env_or ECO_FROM 5_4_route]
set eco_to [env_or ECO_TO 5_5_eco]
set eco_name [env_or ECO_NAME eco]
set eco_clock_moves [env_or ECO_CLOCK_MOVES 1]
# the margin to which setup is repaired in this round; the hold repair keeps eco_setup_margin of setup
# slack in every round. In run E8 the second round repaired the splitter's head-gate path from +3.3 ps
# (met on extraction) to +6.2 ps on the estimate by a pin swap, and the new routes of the swapped
# cell's nets read -4.2 ps: a path that extraction meets is left to its routes, and the second round
# (make eco2) repairs setup only where it fails
set eco_setup_repair_margin [env_or ECO_SETUP_MARGIN $eco_setup_margin]
open_corners $flow_dir/$eco_from.odb
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$eco_from.spef
}
read_constraints
report_stage ${eco_name}_before

# cells as routed, to find what the repair changes
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# tree nets that extraction reads over the slew target: SO3 read 70.8 ps at SS on a trunk net that
# a BUFx24 drives over 75 um, and up to 65.3 ps on leaf nets of BUFx12 with 12 registers, where
# the placement estimate had held them to 45 (leaves) and 35 ps (trunks). A driver is sized up one
# step, and one more for each eco_clock_slew_step over the target: run E6 sized the leaf
# clknet_leaf_514 one step for 61.9 ps, and SO4 read 60.1 on it, since its wire dominates. A trunk
# net's driver is also moved halfway towards its loads, so that its own wire is shortened and its
# input wire lengthened by as much. No cell joins the tree, and make clock-report measures skew and
# insertion on the result
proc mend_clock_slew {} {
  set mended 0
  foreach net [tree_nets {clk reg_clk}] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    set worst 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
        set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set trunk 0
        }
      }
    }
    if {$worst <= $::eco_clock_slew_target} {
      continue
    }
    set inst [$driver getInst]
    set from [[$inst getMaster] getName]
    set size [lsearch $::clock_driver_sizes $from]
    set steps [expr {1 + int(($worst - $::eco_clock_slew_target) / $::eco_clock_slew_step)}]
    set to [expr {min($size + $steps, [llength $::clock_driver_sizes] - 1)}]
    if {$size >= 0 && $to > $size} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_driver_sizes $to]]
    }
    set moved ""
    if {$trunk && $::eco_clock_moves} {
      lassign [$driver getAvgXY] ok driver_x driver_y
      lassign [centre $loads] load_x load_y
      place_at $inst [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
      set moved [format ", moved %.1f um" [microns [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 2}]]]
    }
    set to_master [[$inst getMaster] getName]
    if {$to_master eq $from && $moved eq ""} {
      puts [format "eco: clock net %s, %.1f ps, %s left as it is (largest size, no move in this round)" \
              [$net getName] $worst $from]
      continue
    }
    puts [format "eco: clock net %s, %.1f ps, %s now %s%s" [$net getName] $worst $from $to_master $moved]
    incr mended
  }
  puts "eco: $mended clock nets mended"
}
mend_clock_slew

# every net gets the placement estimate, and the extracted parasitics then replace it again on every
# net that the route has: so a net that the repair creates or changes is timed on the estimate, where
# run E6 timed it with wire-load models (EST-0027) and met setup at +3.5 ps and hold at +2.2 ps that
# its routes read as -11.9 and -8.4 (run SO4). A scratch session on the route of R4 read the same
# worst slacks with and without the estimate underneath (-20.3 ps setup at SS, -21.1 ps hold at FF).
# The estimate comes after the tree nets' edits, since the repair stops (EST-0104) on nets that an
# edit made after it has left unestimated
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$eco_from.spef
}

# nets whose load pins stay over the slew limit less the margin, at SS or FF, after repair_design:
# SO4 read 341.5 ps at FF on the scan-enable net that one BUFx24 drives into 81 word gates of
# quadrants 2 and 3 (14 ps at the driver, 114 ps of wire delay on the lower layers), which
# repair_design had left as it was. Such a net's loads are split by position into groups of at
# most eco_slew_group, each behind a buffer at its centre; a net with fewer loads gets one buffer
# halfway from its driver to its loads. The limit is tightened by the margin while the violators are
# listed, and set back after
proc slew_violating_nets {} {
  set_max_transition [expr {$::eco_slew_limit * (1 - $::eco_slew_margin / 100.0)}] [current_design]
  set nets {}
  foreach corner {slow fast} {
    set file [file join $::reports ${::eco_name}_slew_$corner.txt]
    report_check_types -max_slew -violators -corner $corner -digits 3 > $file
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
        error "eco: unread line in $file: $line"
      }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set_max_transition $::eco_slew_limit [current_design]
  return [dict values $nets]
}

proc mend_load_slew {} {
  set buffers 0
  set nets [slew_violating_nets]
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list [get_full_name [pin_of $iterm]] $x $y]
      }
    }
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + $::eco_slew_group - 1) / $::eco_slew_group}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      lassign [centre $group] x y
      if {$groups == 1} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      insert_buffer -buffer_cell $::port_buffer -net [$net getName] -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_slew -net_name eco_slew
      incr buffers
    }
  }
  puts "eco: [llength $nets] nets over the slew limit less [format %g $::eco_slew_margin]%, $buffers buffers"
  if {[llength $nets]} {
    set left [llength [slew_violating_nets]]
    puts "eco: $left nets over it after the buffers"
  }
}

# endpoints that repair_timing leaves under the hold margin (RSZ-0064): in a scratch run of this
# stage on the route of R4 it ended at -2.1 ps at FF on one scan stage (entry_write_data[1] into the
# tracking free list, a miss of SO4 too) and added buffers elsewhere for 650 iterations without
# moving it. Each such endpoint gets a delay cell of its own in front of its pin, where setup at SS
# leaves eco_hold_setup_room ps for it
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_hold_setup_room 40
proc mend_hold {} {
  set mended 0
  set skipped 0
  foreach corner {fast slow} {
    # the endpoints are listed before any other query or edit, since either leaves the found paths
    # stale (a first version of this step, which read setup slack inside the loop, crashed on them)
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::hold_margin] {
      lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach endpoint $endpoints {
      lassign $endpoint name slack
      set room [get_property [get_pins $name] slack_max]
      if {$room < $::eco_hold_setup_room} {
        puts [format "eco: hold at %s left, %.1f ps at %s, setup slack %.1f ps" $name $slack $corner $room]
        incr skipped
        continue
      }
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok x y
      insert_buffer -buffer_cell $::eco_hold_cell -load_pins $name \
        -location [list [microns $x] [microns $y]] -buffer_name eco_hold -net_name eco_hold
      puts [format "eco: delay cell for %s, %.1f ps at %s" $name $slack $corner]
      incr mended
    }
  }
  puts "eco: $mended hold endpoints given a delay cell, $skipped left for want of setup slack"
}

# on extracted parasitics the repair keeps small margins, so that it touches little more than what
# fails: run E3 on the route of R3 changed 3,702 cells with 5 ps of hold margin and rerouted 12,103
# nets, and run E4 on the route of R4 with no margins left hold at +0.8 ps and setup at +1.4 ps on
# its estimate, which the new routes of the changed nets can take back
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin -max_utilization $repair_utilisation
mend_load_slew
set setup_margin $eco_setup_repair_margin
repair_setup
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
repair_hold
mend_hold

# only new and resized cells move: the rest are locked through legalisation
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells new, resized or moved"
report_stage ${eco_name}_after

# the nets of those cells lose their wires and are routed again, and so do the signal nets of the
# cells that abut them: run E1's route stopped on a neighbour's pin that had lost its access point
set bin 2000
set by_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend by_row "[$box yMin] $x" $inst
  }
}
set site [[lindex [$block getRows] 0] getSpacing]
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $site}]
  set right [expr {[$box xMax] + $site}]
  for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
    if {![dict exists $by_row "[$box yMin] $x"]} {
      continue
    }
    foreach other [dict get $by_row "[$box yMin] $x"] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMax] >= $left && [$other_box xMin] <= $right} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}

set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set touched {}
foreach inst [concat $changed [dict values $neighbours]] {
  set near [expr {![dict exists $changed_names [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set type [$net getSigType]
    if {$type in {POWER GROUND} || ($near && $type eq "CLOCK")} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt
puts "eco: [dict size $neighbours] abutting cells, [dict size $touched] nets routed again"

# the edits and their global routes are written for the route, which runs in sessions of its own
# (flow/eco_route.tcl)
write_stage $flow_dir/${eco_to}_grt.odb
