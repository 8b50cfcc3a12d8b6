# standard cells are the kit's logic and tie cells, and the utilisation counts every cell but fill and decap
proc survey {path} {
  if {![file isfile $path]} {
    error "$path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set scale [$block getDbUnitsPerMicron]

  set cells 0
  set slvt 0
  set hold 0
  set cell_area 0.0
  set hold_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    if {$type ne "CORE_SPACER"} {
      set used_area [expr {$used_area + $area}]
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }

    # repair_timing -hold names every buffer it inserts hold<N>, in each stage that repairs hold, and
    # the flow's endpoint delay cells (flow/hold_pads.tcl) are named hold_pad_<N>. Setup repair also
    # places the kit's HB1 delay cells (as rebuffer<N>), so the master can't tell them apart.
    if {[regexp {^hold(_pad_)?[0-9]+$} [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + $area}]
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
  odb::dbDatabase_destroy $db
  if {!$cells || $core_area <= 0} {
    error "$path holds no placed standard cells"
  }
  return [dict create cells $cells slvt $slvt hold $hold cell_area $cell_area hold_area $hold_area \
            used_area $used_area core_area $core_area core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

proc judge {ok} {
  if {$ok} {
    return PASS
  }
  incr ::misses
  return MISS
}

set database $::env(TARGETS_DB)
set placed $::env(TARGETS_PLACED)
set figures [survey $database]
set placed_figures [survey $placed]
if {[dict get $figures core] ne [dict get $placed_figures core]} {
  error "$placed and $database have different cores, so they are not of one run"
}
set lines [list "targets of $database, placed $placed"]
set misses 0

# slvt share
set max_slvt $::env(TARGETS_MAX_SLVT)
dict with figures {
  set share [expr {100.0 * $slvt / $cells}]
  lappend lines [format "%-4s  %-20s %6.2f%%  %-20s %d of %d standard cells" [judge [expr {$share <= $max_slvt}]] \
                   "slvt share" $share "at most ${max_slvt}%" $slvt $cells]
}

# hold buffer area
set max_hold_area $::env(TARGETS_MAX_HOLD_AREA)
dict with figures {
  set share [expr {100.0 * $hold_area / $cell_area}]
  lappend lines [format "%-4s  %-20s %6.2f%%  %-20s %d cells, %.1f of %.1f um2" [judge [expr {$share < $max_hold_area}]] \
                   "hold buffer area" $share "under ${max_hold_area}%" $hold $hold_area $cell_area]
}

# utilisation: judged at placement, where it fixes the outline, and shown for the database
set utilisation_target $::env(TARGETS_UTILISATION)
set utilisation_tolerance $::env(TARGETS_UTILISATION_TOLERANCE)
dict with placed_figures {
  set utilisation [expr {100.0 * $used_area / $core_area}]
  set ok [expr {abs($utilisation - $utilisation_target) <= $utilisation_tolerance}]
  lappend lines [format "%-4s  %-20s %6.2f%%  %-20s %.1f of %.1f um2" [judge $ok] "utilisation placed" $utilisation \
                   "${utilisation_target}% +/- $utilisation_tolerance" $used_area $core_area]
}
dict with figures {
  set utilisation [expr {100.0 * $used_area / $core_area}]
  lappend lines [format "%-4s  %-20s %6.2f%%  %-20s %.1f of %.1f um2" "" "utilisation" $utilisation \
                   "not judged" $used_area $core_area]
}

set report $::env(TARGETS_REPORT)
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$misses} {
  exit 1
}
