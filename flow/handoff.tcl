source flow/backend_common.tcl

set view $::env(HANDOFF_VIEW)
set view_dir $::env(HANDOFF_DIR)
set work_dir $view_dir/work
file mkdir $view_dir $work_dir

set odb $flow_dir/6_final.odb
if {[info exists ::env(HANDOFF_ODB)]} {
  set odb $::env(HANDOFF_ODB)
}
set spef $flow_dir/6_final.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
}

# libraries: a timing model gets its own corner alone, because with several loaded the fast model takes
# the slow clock-to-output. The constraints are written at the slow corner, as sign-off reads it there
if {$view in {ss tt ff}} {
  set corner [string toupper $view]
} else {
  set corner $slow_corner
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# parasitics; an empty HANDOFF_SPEF times a database without routes on placement estimates
if {$spef eq ""} {
  set_parasitics
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# constraints of one mode, as sign-off reads them
if {$view in {abstract shift}} {
  read_constraints
  write_sdc -no_timestamp $view_dir/${top}_$::env(SDC_MODE).sdc
}

# abstract: outline, pins as placed, the supply pins on the top straps
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$top.lef

  # obstructions on the signal layers only, since the die's grid crosses the block on M8 and M9
  set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
  set signal_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend signal_layers [$layer getName]
    }
  }
  set source [open $work_dir/$top.lef]
  set target [open $view_dir/$top.lef w]
  set in_obstruction 0
  set kept 1
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set kept 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set kept [expr {$layer in $signal_layers}]
    }
    if {$kept} {
      puts $target $line
    }
  }
  close $source
  close $target

  # pins and the M8 straps of the final database, in database units, for the pin check and the pin map
  set handle [open $work_dir/${top}_pins.tsv w]
  set die [$block getDieArea]
  puts $handle "units\t[$block getDbUnitsPerMicron]"
  puts $handle "outline\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          puts $handle [join [list strap [$net getName] M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
        }
      }
    }
  }
  close $handle
}

# timing model of one corner, in func mode. It is written from the constraints without set_driving_cell,
# since write_timing_model would count the neighbour's driver into every arc, the clock port's into the
# clock latency. The drivers and the derates are kept aside for the flat timing that the model is held to
if {$view in {ss tt ff}} {
  rename set_driving_cell sdc_set_driving_cell
  rename set_timing_derate sdc_set_timing_derate
  set drivers {}
  set derates {}
  proc set_driving_cell {args} {
    lappend ::drivers $args
  }
  proc set_timing_derate {args} {
    lappend ::derates $args
    sdc_set_timing_derate {*}$args
  }
  read_constraints
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  rename set_timing_derate {}
  rename sdc_set_timing_derate set_timing_derate

  write_timing_model -library_name ${top}_$view -cell_name $top $work_dir/${top}_$view.lib

  # flat timing at every port, first as the model sees the block, without derates or drivers, then as sign-off
  # does; with each, the clock arrivals that the port delays count from, the mean and the register taken for it,
  # and the latest and earliest arrival at every output with its load
  set record [open $work_dir/${top}_$view.tsv w]
  set ports {}
  set outputs {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      puts $record "supply\t[get_full_name $port]\t$direction"
    } elseif {[get_full_name $port] ni {clk reg_clk}} {
      lappend ports $port
    }
    if {$direction eq "output"} {
      lappend outputs $port
    }
  }
  unset_timing_derate

  # latest and earliest arrival of a rise and a fall at an output, by launching clock edge, counted from that edge
  proc output_arrivals {port} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach side {max min} {
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          set key [list $clock $edge]
          if {[dict exists $found $key $side $rf]} {
            set time [tcl::mathfunc::$side $time [dict get $found $key $side $rf]]
          }
          dict set found $key $side $rf $time
        }
        $paths finish
      }
    }
    set times {}
    dict for {key sides} $found {
      foreach side {max min} {
        foreach rf {rise fall} {
          if {![dict exists $sides $side $rf]} {
            error "[get_full_name $port]: no $side $rf arrival from $key"
          }
          dict lappend times $key [format %.3f [dict get $sides $side $rf]]
        }
      }
    }
    return $times
  }

  foreach setting {nominal signoff} {
    if {$setting eq "signoff"} {
      foreach arguments $derates {
        set_timing_derate {*}$arguments
      }
      foreach arguments $drivers {
        set_driving_cell {*}$arguments
      }
    }
    foreach clock {clk reg_clk} {
      puts $record "latency\t$setting\t$clock\t[mean_clock_arrival $clock]"
      foreach key [array names ::clock_arrival::chosen $clock,*] {
        set pin $::clock_arrival::chosen($key)
        puts $record [join [list reference $setting $clock [get_property $pin arrival_max_rise] \
          [get_property $pin arrival_min_rise] [get_full_name $pin]] "\t"]
      }
    }
    foreach port $ports {
      lappend slacks($port) [get_property $port slack_max] [get_property $port slack_min]
    }
    foreach port $outputs {
      set name [get_full_name $port]
      set loads($name) [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] \
        + [sta::port_ext_wire_cap $port max]}]]
      set arrivals($setting,$name) [output_arrivals $port]
      dict for {launch times} $arrivals($setting,$name) {
        puts $record [join [list output $setting $name {*}$launch $loads($name) {*}$times] "\t"]
      }
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  foreach port $ports {
    puts $record [join [list port [get_full_name $port] [get_property $port direction] {*}$slacks($port)] "\t"]
  }
  close $record

  # earliest clock-to-output. write_timing_model gives an output its latest arrival only, so each clock group
  # of an output gets early groups beside it, which a timer reads as the lesser of parallel arcs. OpenSTA gives
  # a group with the same pins, type and edges as an earlier group that group's tables, so each early group
  # holds one output edge
  proc table_at {index values load} {
    if {[llength $values] == 1} {
      return [lindex $values 0]
    }
    set right 1
    while {$right < [llength $index] - 1 && [lindex $index $right] < $load} {
      incr right
    }
    lassign [lrange $index $right-1 $right] x0 x1
    lassign [lrange $values $right-1 $right] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }

  set source [open $work_dir/${top}_$view.lib]
  set target [open $view_dir/${top}_$view.lib w]
  set pin ""
  set group {}
  set early 0
  set ::late_groups 0
  set ::late_moved 0.0
  while {[gets $source line] >= 0} {
    regexp {^\s*pin\("(.+)"\)\s*\{\s*$} $line -> pin
    if {![llength $group]} {
      if {[regexp {^(\s*)timing\(\)\s*\{\s*$} $line -> indent]} {
        set group [list $line]
      } else {
        puts $target $line
      }
      continue
    }
    lappend group $line
    if {$line ne "$indent\}"} {
      continue
    }

    # attributes and tables of one group, as write_timing_model lays them out
    set attributes {}
    set attribute_lines {}
    array unset table_lines
    array unset table_index
    array unset table_values
    set table ""
    foreach item [lrange $group 1 end-1] {
      if {$table eq ""} {
        if {[regexp {^\s*(\w+)\(\S*\)\s*\{$} $item -> table]} {
          set table_lines($table) [list $item]
          set table_index($table) {}
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?;$} $item -> key value]} {
          dict set attributes $key $value
          lappend attribute_lines $item
        } else {
          error "$pin: cannot read '$item' in a timing group"
        }
        continue
      }
      lappend table_lines($table) $item
      if {[regexp {^\s*index_1\("([^"]*)"\);$} $item -> numbers]} {
        set table_index($table) [split [string map {" " ""} $numbers] ,]
      } elseif {[regexp {^\s*values\("([^"]*)"\);$} $item -> numbers]} {
        set table_values($table) [split [string map {" " ""} $numbers] ,]
      } elseif {[string trim $item] eq "\}"} {
        set table ""
      } else {
        error "$pin: cannot read '$item' in a timing group"
      }
    }

    set type ""
    if {[dict exists $attributes timing_type]} {
      set type [dict get $attributes timing_type]
    }
    if {!($type in {rising_edge falling_edge} && [info exists loads($pin)])} {
      puts $target [join $group "\n"]
    } else {
      set launch [list [dict get $attributes related_pin] [expr {$type eq "rising_edge" ? "rise" : "fall"}]]
      if {![dict exists $arrivals(nominal,$pin) $launch]} {
        error "$pin: a clock-to-output group from $launch without a flat arrival"
      }
      lassign [dict get $arrivals(nominal,$pin) $launch] late_rise late_fall early_rise early_fall

      # write_timing_model takes each table from the driver's own table, shifted so that it gives the flat
      # arrival at the load that the driver sees in the block, its part of the net included, while a timer
      # reads the table at the port's load alone: so the late table lies below flat timing by the driver's
      # delay over that part. A late table below the flat latest
      # arrival at the port's load is moved up to it
      foreach rf {rise fall} {
        set late_at_load [table_at $table_index(cell_$rf) $table_values(cell_$rf) $loads($pin)]
        set late_offset [expr {max(0.0, [set late_$rf] - $late_at_load)}]
        if {$late_offset > 0} {
          set table_values(cell_$rf) [lmap value $table_values(cell_$rf) {format %.5f [expr {$value + $late_offset}]}]
          set late_at_load [expr {$late_at_load + $late_offset}]
          set ::late_moved [expr {max($::late_moved, $late_offset)}]
          incr ::late_groups
        }
        set late_at($rf) $late_at_load
      }
      set table ""
      foreach item $group {
        if {[regexp {^\s*(\w+)\(\S*\)\s*\{$} $item -> name]} {
          set table $name
        } elseif {$table in {cell_rise cell_fall} && [regexp {values\("[^"]*"\)} $item]} {
          set item [regsub {values\("[^"]*"\)} $item "values(\"[join $table_values($table) ,]\")"]
        } elseif {[string trim $item] eq "\}"} {
          set table ""
        }
        puts $target $item
      }

      # the late table moved to the flat earliest arrival at the port's load, and never later than the late table
      foreach rf {rise fall} {
        set late_at_load $late_at($rf)
        set offset [expr {min(0.0, [set early_$rf] - $late_at_load)}]
        set moved [join [lmap value $table_values(cell_$rf) {format %.5f [expr {$value + $offset}]}] ,]
        puts $target "${indent}timing(early) \{"
        puts $target [join $attribute_lines "\n"]
        foreach item $table_lines(cell_$rf) {
          puts $target [regsub {values\("[^"]*"\)} $item "values(\"$moved\")"]
        }
        puts $target [join $table_lines(${rf}_transition) "\n"]
        puts $target "$indent\}"
        incr early
      }
    }
    set group {}
  }
  close $source
  close $target
  puts "early clock-to-output groups: $early for [llength $outputs] outputs"
  puts [format "late clock-to-output tables moved up to flat timing: %d, by up to %.1f ps" $::late_groups $::late_moved]
}
