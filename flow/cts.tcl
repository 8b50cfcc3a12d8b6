source flow/backend_common.tcl
open_stage $flow_dir/4_place.odb
set block [ord::get_db_block]
set clock_net [$block findNet clk]

# sram clock pins off the net, so the tree builder doesn't give the macros a tree of their own
set srams {}
foreach inst [macro_instances] {
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$name is not on clk"
    }
    $iterm disconnect
  }
  lappend srams $inst
}

# clock gates: the registers of each gate are cut into compact groups by halving the longer side,
# until a group's pins and estimated wire are a load that the gate drives within the clock slew limit
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  set wire [expr {[microns [expr {$width + $height}]] * (1 + 0.1 * $count)}]
  set load [expr {$count * $::clock_pin_cap + $wire * $::clock_wire_cap}]
  if {$count == 1 || ($count <= $::clock_gate_sinks && $load <= $::clock_gate_load)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {$count / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates 0
set clones 0
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  $inst swapMaster $gate_master
  set groups [split_sinks $sinks]
  place_at $inst {*}[centre [lindex $groups 0]]
  lappend gated_nets $gated
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master [$inst getName]_clone$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_clone$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $clone {*}[centre $group]
    lappend gated_nets $net
    incr clones
  }
}
puts "clock gates: $gates split into [expr {$gates + $clones}]"

# root buffer at the pin, so the port drives one short net
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_root]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set pin [[$block findBTerm clk] getBBox]
place_at $root [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMin] - [dbu 1.0]}]

# tree
repair_clock_inverters
configure_cts_characterization -max_slew [expr {$clock_slew_target * 1e-12}]
# set_cts_config -skip_nets finds no net whose name holds an escaped bracket, so the nets go to the tree builder directly
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer $clock_leaf_buffer \
  -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc flop_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] ni $::sram_clock_pins} {
      lappend arrivals [rise_arrival $pin]
    }
  }
  return $arrivals
}

proc net_arrival {net} {
  set arrival 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set arrival [expr {max($arrival, [rise_arrival [pin_of $iterm]])}]
    }
  }
  return $arrival
}

# the tree builder's own estimate of slew falls short on nets with many leaf buffers, so a tree net
# whose far loads see too slow an edge gets a larger driver, or once at the largest a copy of its
# driver, beside it, for its far half. No sink moves to another level of the tree, and the gated
# branches and srams are balanced after it. Nets that drive buffers are held to a lower target,
# since routed and extracted they read about 20 ps slower than the placement estimate (run SO2)
proc repair_clock_slew {passes} {
  set block [ord::get_db_block]
  set made 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set split 0
    foreach net [tree_nets {clk reg_clk}] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set loads {}
      set worst 0
      set target $::clock_slew_target
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          lappend loads [list $iterm $x $y]
          set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set target $::clock_slew_target_trunk
          }
        }
      }
      if {$worst <= $target} {
        continue
      }
      set inst [$driver getInst]
      set size [lsearch $::clock_driver_sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $::clock_driver_sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_driver_sizes [expr {$size + 1}]]]
        incr split
        continue
      }
      if {[llength $loads] < 2} {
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
      place_at $copy $driver_x $driver_y
      incr split
    }
    if {$split} {
      detailed_placement
    }
    puts "clock slew: pass $pass, $split drivers sized up or split"
    incr made $split
    if {!$split} {
      break
    }
  }
  return $made
}

repair_clock_slew 6

set gate_delays 0
# gated branches that arrive early get delay buffers ahead of their gate, one a pass, until each
# group's mean arrival is within half a buffer of the mean of its own clock's free-running registers
foreach clock {clk reg_clk} {
  for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    estimate_parasitics -placement
    set tree {}
    foreach net [tree_nets $clock] {
      dict set tree [$net getName] 1
    }
    set free {}
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [dict exists $tree [[[$inst findITerm CLK] getNet] getName]]} {
        lappend gates $inst
      }
    }
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      if {![[[$iterm getInst] getMaster] isBlock] && ($driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]])} {
        lappend free [rise_arrival $pin]
      }
    }
    set target [mean $free]
    set added 0
    foreach gate $gates {
      set arrivals {}
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend arrivals [rise_arrival [pin_of $iterm]]
        }
      }
      if {![llength $arrivals] || [mean $arrivals] > $target - $clock_balance_step / 2.0} {
        continue
      }
      lassign [[$gate findITerm CLK] getAvgXY] ok x y
      set index [incr gate_delays]
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [pin_of [$gate findITerm CLK]] \
        -location [list [microns $x] [microns $y]] -buffer_name gate_delay_$index -net_name gate_delay_$index
      incr added
    }
    puts [format "gate balance: %s pass %d, %d gates, target %.1f ps, %d delay buffers" $clock $pass [llength $gates] $target $added]
    if {!$added} {
      break
    }
  }
}

# taps: every pin on the ungated part of the clk tree, where a branch can join at that pin's arrival
set taps {}
foreach net [tree_nets clk] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      lappend taps [list $net [pin_of $iterm] $x $y]
    }
  }
}

# each sram gets a buffer at its clock pins, which then joins the tap that brings the macro closest
# to the target: its own delay and the stub to the tap are measured each pass, each tap is tried
# once, and the best one measured is kept
set target [expr {[mean [flop_arrivals]] - $sram_clock_lead}]
set master [[ord::get_db] findMaster $sram_clock_buffer]
set reach [dbu $sram_clock_reach]
set hung {}
foreach inst $srams {
  set points {}
  foreach name $sram_clock_pins {
    lassign [[$inst findITerm $name] getAvgXY] ok x y
    lappend points [list $name $x $y]
  }
  lassign [centre $points] x y
  set near {}
  foreach tap $taps {
    lassign $tap net pin tap_x tap_y
    lappend near [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net $pin]
  }
  set within {}
  foreach candidate [lsort -real -index 0 $near] {
    if {[lindex $candidate 0] <= $reach || [llength $within] < 8} {
      lappend within [lrange $candidate 1 2]
    }
  }
  set best {}
  foreach candidate $within {
    set error [expr {abs([rise_arrival [lindex $candidate 1]] + $sram_clock_offset - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error {*}$candidate]
    }
  }
  set index [llength $hung]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  place_at $buffer $x $y
  [$buffer findITerm Y] connect $net
  foreach name $sram_clock_pins {
    [$inst findITerm $name] connect $net
  }
  [$buffer findITerm A] connect [lindex $best 1]
  lappend hung [dict create inst $inst buffer $buffer net $net within $within current [lindex $best 2] tried {} done 0]
}

proc tune_sram_taps {passes} {
  global hung sram_clock_lead
  set hung [lmap entry $hung {dict merge $entry {tried {} done 0}}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set target [expr {[mean [flop_arrivals]] - $sram_clock_lead}]
    set moved 0
    set updated {}
    foreach entry $hung {
      dict with entry {
        set input [rise_arrival [pin_of [$buffer findITerm A]]]
        set arrival [net_arrival $net]
        set stub [expr {$input - [rise_arrival $current]}]
        set offset [expr {$arrival - $input}]
        dict set tried $current [expr {abs($arrival - $target)}]
        set kept {}
        dict for {pin error} $tried {
          if {$kept eq "" || $error < [lindex $kept 1]} {
            set kept [list $pin $error]
          }
        }
        set next {}
        foreach candidate $within {
          lassign $candidate tap_net pin
          if {[dict exists $tried $pin]} {
            continue
          }
          set error [expr {abs([rise_arrival $pin] + $stub + $offset - $target)}]
          if {$next eq "" || $error < [lindex $next 0]} {
            set next [list $error $tap_net $pin]
          }
        }
        set choice {}
        if {!$done && $next ne "" && [lindex $next 0] < [lindex $kept 1] - 2} {
          set choice [lrange $next 1 2]
        } elseif {[lindex $kept 0] ne $current} {
          foreach candidate $within {
            if {[lindex $candidate 1] eq [lindex $kept 0]} {
              set choice $candidate
            }
          }
          set done 1
        } else {
          set done 1
        }
        if {$choice ne ""} {
          set input_term [$buffer findITerm A]
          $input_term disconnect
          $input_term connect [[sta::sta_to_db_pin [lindex $choice 1]] getNet]
          set current [lindex $choice 1]
          incr moved
        }
      }
      lappend updated $entry
    }
    set hung $updated
    puts [format "sram clocks: pass %d, target %.1f ps, %d moved" $pass $target $moved]
    if {!$moved} {
      break
    }
  }
}

tune_sram_taps 6

# the srams' extra load can slow a tap net, so slews are repaired again and the srams tuned again
repair_clock_slew 6
tune_sram_taps 6
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
write_db $flow_dir/5_1_cts.odb

# arrivals by class
report_clock_sinks cts_tree
