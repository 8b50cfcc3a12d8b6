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

# nets longer than 150 um get repeaters: at global route the queues' item counts missed setup by
# 225 ps through two 175 um nets with 266 and 189 ps of wire delay. The resizer puts the best
# repeater distance at 141 um, and a limit of 100 um cost 50 ps on placement parasitics
set repeater_length 150
repair_design -max_wire_length $repeater_length -max_utilization $repair_utilisation
repair_setup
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

# the nets of those cells lose their wires and are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: [dict size $touched] nets routed again"

if {[llength $changed]} {
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
}
check_antennas -report_file $reports/eco_antennas.txt
write_stage $flow_dir/5_5_eco.odb
