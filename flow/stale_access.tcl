# An ECO route takes up a routed net's pins from the wire ends inside each worker box, and looks for
# their access points in the same box. A wire that ends on a GCell edge on a pin whose access points
# lie across that edge stops it with DRT-1231, so such pins are listed here after pin_access

proc stale_access_point {value} {
  if {[llength $value] == 2} {
    return $value
  }
  return [list [$value getX] [$value getY]]
}

# indices of the GCells whose closed box holds the coordinate: two on an edge, one inside
proc stale_access_cells {grid value} {
  set index [lsearch -integer -sorted -bisect $grid $value]
  if {$index > 0 && [lindex $grid $index] == $value} {
    return [list [expr {$index - 1}] $index]
  }
  return [list $index]
}

proc stale_access_pins {block {nets {}}} {
  if {![llength $nets]} {
    set nets [$block getNets]
  }
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set edges_x [dict create]
  set edges_y [dict create]
  foreach x $grid_x { dict set edges_x $x 1 }
  foreach y $grid_y { dict set edges_y $y 1 }
  set tech [$block getTech]
  set layers [list [$tech findLayer M1] [$tech findLayer M2]]
  set found {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk [odb::dbWirePathItr]
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # wire ends on M1 and M2 that lie on a GCell edge
    set ends {}
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      set layer [odb::dbWirePath_layer_get $path]
      if {$layer in $layers} {
        lassign [stale_access_point [odb::dbWirePath_point_get $path]] x y
        if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
          lappend ends [list $layer $x $y]
        }
      }
      while {[$walk getNextShape $shape]} {
        set item [odb::dbWirePathShape_shape_get $shape]
        set layer [odb::dbWirePathShape_layer_get $shape]
        if {![$item isVia] && $layer in $layers} {
          lassign [stale_access_point [odb::dbWirePathShape_point_get $shape]] x y
          if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
            lappend ends [list $layer $x $y]
          }
        }
      }
    }
    if {![llength $ends]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set points {}
      lassign [$inst getLocation] origin_x origin_y
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [stale_access_point [$ap getPoint]] ap_x ap_y
        lappend points [list [lsearch -integer -sorted -bisect $grid_x [expr {$ap_x + $origin_x}]] \
          [lsearch -integer -sorted -bisect $grid_y [expr {$ap_y + $origin_y}]]]
      }
      set geometries [$iterm getGeometries]
      foreach end [lsort -unique $ends] {
        lassign $end layer x y
        set on_pin 0
        foreach geometry $geometries {
          lassign $geometry pin_layer rect
          if {$pin_layer eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin]
              && $y <= [$rect yMax]} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          continue
        }
        set stale 0
        foreach cell_x [stale_access_cells $grid_x $x] {
          foreach cell_y [stale_access_cells $grid_y $y] {
            if {[list $cell_x $cell_y] ni $points} {
              set stale 1
            }
          }
        }
        if {$stale} {
          lappend found [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
        }
      }
    }
  }
  return $found
}
