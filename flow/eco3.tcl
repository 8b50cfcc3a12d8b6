# a third post-route ECO round (make eco3, which ECO 1's finish stage takes): useful skew at the launch
# registers of the setup misses that the second round leaves. Each such register is clocked from a
# driver higher in its clock's buffer tree, nearby, so that it launches earlier; the hold paths that
# it launches then get delay cells. Nothing else is changed, so only the moved register's two clock
# nets and the nets of the new delay cells and their neighbours are routed again.
#
# The setup misses that the second round leaves start at a register whose leaf clock arrives well after
# that of the registers they end at, while the register's own inputs have hundreds of ps of setup slack;
# a repair of the data path loses up to 9 ps between a round's estimate and its routes on these nets,
# so the launch clock is moved instead.
source flow/backend_common.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_from [env_or ECO_FROM 5_6_eco2]
set eco_to [env_or ECO_TO 5_7_eco3]
set eco_name [env_or ECO_NAME eco3]

# setup slack in ps that a moved register's paths are given on the estimate, since a round's routes
# have read up to 9 ps slower than its estimate; the farthest tree driver in um that may take a
# register; the setup slack in ps that the register's own inputs must keep after the move; hold
# margin in ps, the delay cell and the most delay cells in front of one pin
set skew_margin [env_or ECO_SETUP_MARGIN 12]
set skew_reach 20
set skew_input_room 100
set skew_hold_margin 6
set skew_hold_cell HB1xp67_ASAP7_75t_L
set skew_hold_cells_per_pin 3

open_corners $flow_dir/$eco_from.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$eco_from.spef
}
read_constraints
report_stage ${eco_name}_before

set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# nets of each clock's buffer tree, with their drivers' output pins
set tree_of {}
foreach clock {clk reg_clk} {
  foreach net [tree_nets $clock] {
    dict set tree_of [$net getName] $clock
  }
}

proc manhattan {a_x a_y b_x b_y} {
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

# launch registers of the setup misses at the slow corner, with the worst slack of each
set launches {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max 0] {
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  if {[get_property $start is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $start]]
  if {![dict exists $launches $name] || $slack < [dict get $launches $name]} {
    dict set launches $name $slack
  }
}
puts "eco: [dict size $launches] launch registers of setup misses"

set moved {}
set clock_nets {}
dict for {name slack} $launches {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    puts "eco: $name left: no clock pin on a net"
    continue
  }
  set net [$clock_iterm getNet]
  if {![dict exists $tree_of [$net getName]]} {
    puts "eco: $name left: its clock net [$net getName] lies behind a clock gate"
    continue
  }
  set clock [dict get $tree_of [$net getName]]
  set arrival [get_property [pin_of $clock_iterm] arrival_max_rise]
  set need [expr {$skew_margin - $slack}]

  # setup slack of the register's own inputs, which lose what the launch gains
  set room 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      set room [expr {min($room, [get_property [pin_of $iterm] slack_max])}]
    }
  }

  # the tree driver nearby whose output leads the register's clock by the least that covers the need
  lassign [$clock_iterm getAvgXY] ok x y
  set best ""
  set best_gain 1e9
  dict for {candidate candidate_clock} $tree_of {
    if {$candidate_clock ne $clock || $candidate eq [$net getName]} {
      continue
    }
    set driver [[$block findNet $candidate] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    if {[manhattan $x $y $driver_x $driver_y] > [dbu $skew_reach]} {
      continue
    }
    set gain [expr {$arrival - [get_property [pin_of $driver] arrival_max_rise]}]
    if {$gain >= $need && $gain < $best_gain && $room - $gain >= $skew_margin} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    puts [format "eco: %s left: no tree driver within %g um leads its clock by %.1f ps with %.1f ps of input slack" \
            $name $skew_reach $need $room]
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect [$block findNet $best]
  dict set clock_nets [$net getName] 1
  dict set clock_nets $best 1
  dict set moved $name [list $slack $best_gain]
  puts [format "eco: %s, worst setup %.1f ps, clocked from %s instead of %s, %.1f ps earlier at the driver; inputs had %.1f ps" \
          $name $slack $best [$net getName] $best_gain $room]
}

# the changed nets on the placement estimate, every other net on its extracted parasitics
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$eco_from.spef
}

# hold of the paths that the moved registers launch: delay cells in front of each endpoint under the
# margin, at either corner, one at a time
set cells 0
dict for {name record} $moved {
  foreach corner {fast slow} {
    for {set round 0} {$round < $skew_hold_cells_per_pin} {incr round} {
      set endpoints {}
      foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay min -corner $corner \
                      -group_path_count 100 -endpoint_path_count 1 -slack_max $skew_hold_margin] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
      if {![llength $endpoints]} {
        break
      }
      foreach endpoint $endpoints {
        lassign $endpoint pin slack
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
        insert_buffer -buffer_cell $skew_hold_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
          -buffer_name eco3_hold -net_name eco3_hold
        puts [format "eco: delay cell for %s, hold %.1f ps at %s from %s" $pin $slack $corner $name]
        incr cells
      }
    }
  }
  foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay max -corner slow -group_path_count 1 \
                  -endpoint_path_count 1] {
    puts [format "eco: %s now launches its worst setup path at %.1f ps on the estimate" $name [get_property $path slack]]
  }
}
puts "eco: [dict size $moved] registers clocked earlier, $cells delay cells"

# only the new cells move: the rest are locked through legalisation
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
puts "eco: [llength $changed] cells new or moved"
report_stage ${eco_name}_after

# the nets of the new cells and of the cells that abut them lose their wires, and so do the moved
# registers' old and new clock nets
set site [[lindex [$block getRows] 0] getSpacing]
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMax] >= [$box xMin] - $site \
          && [$other_box xMin] <= [$box xMax] + $site} {
      dict set neighbours [$other getName] $other
    }
  }
}
set touched {}
foreach inst [concat $changed [dict values $neighbours]] {
  set near [dict exists $neighbours [$inst getName]]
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
dict for {name value} $clock_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt
puts "eco: [dict size $neighbours] abutting cells, [dict size $touched] nets routed again"

write_stage $flow_dir/${eco_to}_grt.odb
