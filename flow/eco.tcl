source flow/backend_common.tcl
source flow/repair_setup.tcl

# the ECO's own settings, kept here so that a change to them reruns only this stage: slew target of
# tree nets in ps, slew margin of the repair in percent, setup and hold margins in ps
set eco_clock_slew_target 55
set eco_slew_margin 5
set eco_setup_margin 3
set eco_hold_margin 3
open_corners $flow_dir/5_4_route.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_4_route.spef
}
read_constraints
report_stage eco_before

# cells as routed, to find what the repair changes
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# tree nets that extraction reads over the slew target: SO3 read 70.8 ps at SS on a trunk net that
# a BUFx24 drives over 75 um, and up to 65.3 ps on leaf nets of BUFx12 with 12 registers, where
# the placement estimate had held them to 45 (leaves) and 35 ps (trunks). A leaf net's driver is
# sized up one step; a trunk net's driver is sized up where it can be, and moved halfway towards
# its loads, so that its own wire is shortened and its input wire lengthened by as much. No cell
# joins the tree, and make clock-report measures skew and insertion on the result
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
    if {$size >= 0 && $size < [llength $::clock_driver_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_driver_sizes [expr {$size + 1}]]]
    }
    set moved ""
    if {$trunk} {
      lassign [$driver getAvgXY] ok driver_x driver_y
      lassign [centre $loads] load_x load_y
      place_at $inst [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
      set moved [format ", moved %.1f um" [microns [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 2}]]]
    }
    puts [format "eco: clock net %s, %.1f ps, %s now %s%s" [$net getName] $worst $from [[$inst getMaster] getName] $moved]
    incr mended
  }
  puts "eco: $mended clock nets mended"
}
mend_clock_slew

# on extracted parasitics the repair keeps small margins, so that it touches little more than what
# fails: run E3 on the route of R3 changed 3,702 cells with 5 ps of hold margin and rerouted 12,103
# nets, and run E4 on the route of R4 with no margins left hold at +0.8 ps and setup at +1.4 ps on
# its estimate, which the new routes of the changed nets can take back
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin -max_utilization $repair_utilisation
set setup_margin $eco_setup_margin
repair_setup
set hold_margin $eco_hold_margin
repair_hold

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
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: [dict size $neighbours] abutting cells, [dict size $touched] nets routed again"

# the edits and their global routes are written for the route, which runs in sessions of its own
# (flow/eco_route.tcl)
write_stage $flow_dir/5_5_eco_grt.odb
