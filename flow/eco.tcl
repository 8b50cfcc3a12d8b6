source flow/backend_common.tcl
source flow/repair_setup.tcl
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

# on extracted parasitics the repair keeps no margin, so that it touches only what fails: run E3
# on the route of R3 changed 3,702 cells with 5 ps of hold margin and rerouted 12,103 nets
repair_design -max_wire_length $max_wire_length -max_utilization $repair_utilisation
repair_setup
set hold_margin 1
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

# a pin that still has no access point stops the router (DRT-1231): its net loses its wires as well,
# and the route is tried again
set route_attempts 4
for {set attempt 1} {[llength $changed] && $attempt <= $route_attempts} {incr attempt} {
  set route_log $reports/eco_route_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_drc.rpt \
      -droute_end_iter $route_end_iteration \
      -verbose 1
  } message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set handle [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins] || $attempt == $route_attempts} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: attempt $attempt, [$net getName] routed again for $pin"
  }
}
check_antennas -report_file $reports/eco_antennas.txt
write_stage $flow_dir/5_5_eco.odb
