source flow/common.tcl
source flow/backend_settings.tcl

# a built tree in one session with the slow and the fast corner, macros in both
proc open_corners {odb} {
  define_corners slow fast
  foreach lib [liberty_files $::slow_corner] {
    read_liberty -corner slow $lib
  }
  foreach lib [liberty_files $::fast_corner] {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set_parasitics
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  unset_dont_use [get_lib_cells $::hold_cells]
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::routing_adjustment
  foreach {layer adjustment} $::routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# the port budgets count from the registers' mean clock arrival, so the SDC is read once the tree is timed
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# parasitics of a routed database, extracted once and read for both corners
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ports that scan stitching added after the port buffers, so each gets its own; without one an input
# can't be delayed for hold, since the repair never splits a net that a port drives
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    incr buffered
    set buffer [odb::dbInst_create $block $master port_buffer_$buffered]
    set inner [odb::dbNet_create $block port_buffer_$buffered]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "ports: $buffered buffered"
}

# hold with the kit's delay cells, which give the most delay for their area; the buffer list is left
# unpruned only here, since setup repair must not reach for them
proc repair_hold {} {
  set_opt_config -disable_buffer_pruning true
  repair_timing -hold -setup_margin $::setup_margin -hold_margin $::hold_margin -max_utilization $::repair_utilisation -max_passes $::hold_passes -verbose
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# nets of the tree above the gates: from each clock port through buffers
proc tree_nets {clocks} {
  set found {}
  set frontier {}
  foreach clock $clocks {
    lappend frontier [[[ord::get_db_block] findBTerm $clock] getNet]
  }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend frontier $out
        }
      }
    }
  }
  return $found
}

# a tree net whose far loads see too slow an edge gets a copy of its driver for its far half,
# so that no sink moves to another level of the tree
proc repair_clock_slew {parasitics passes} {
  set block [ord::get_db_block]
  set made 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -$parasitics
    set split 0
    foreach net [tree_nets {clk reg_clk}] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set loads {}
      set worst 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          lappend loads [list $iterm $x $y]
          set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
        }
      }
      if {$worst <= $::clock_slew_target || [llength $loads] < 2} {
        continue
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
      set half [expr {[llength $sorted] / 2}]
      set first [lrange $sorted 0 [expr {$half - 1}]]
      set second [lrange $sorted $half end]
      lassign [$driver getAvgXY] ok driver_x driver_y
      lassign [centre $first] first_x first_y
      lassign [centre $second] second_x second_y
      set far $second
      set far_x $second_x
      set far_y $second_y
      if {abs($first_x - $driver_x) + abs($first_y - $driver_y) > abs($second_x - $driver_x) + abs($second_y - $driver_y)} {
        set far $first
        set far_x $first_x
        set far_y $first_y
      }
      set inst [$driver getInst]
      set index 0
      while {[$block findInst clock_copy_[incr index]] ne "NULL"} {}
      set copy [odb::dbInst_create $block [$inst getMaster] clock_copy_$index]
      set copy_net [odb::dbNet_create $block clock_copy_$index]
      $copy_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy getFirstOutput] connect $copy_net
      foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at $copy [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
      incr split
    }
    puts "clock slew: pass $pass, $split nets split"
    incr made $split
    if {!$split} {
      break
    }
  }
  return $made
}

proc write_stage {odb} {
  global_connect
  write_db $odb
}

proc report_stage {name} {
  set reports $::reports
  set handle [open $reports/${name}_summary.txt w]
  foreach corner {slow fast} {
    puts $handle [format "%-5s setup wns ps  %8.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $handle [format "%-5s setup tns ps  %8.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $handle [format "%-5s hold wns ps   %8.1f" $corner [sta::worst_slack -min -corner $corner]]
    puts $handle [format "%-5s hold tns ps   %8.1f" $corner [sta::total_negative_slack -min -corner $corner]]
  }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      incr cells
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts $handle [format "cells         %8d" $cells]
  puts $handle [format "cell area um2 %8.1f" $area]
  close $handle
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/${name}_setup.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/${name}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
  set handle [open $reports/${name}_summary.txt]
  puts [read $handle]
  close $handle
}
