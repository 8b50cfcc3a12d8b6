# detailed route of the ECO's edits (flow/eco.tcl), in a session of its own. A pin that has no access
# point stops the router (DRT-1231). Run E5 tried again in the same session, with the pin's net
# stripped of its wires, and the router kept the shapes of the stopped attempt: 5,581 violations
# stood unchanged from its 4th pass to its 30th. So here the pins are written to a file and the
# session ends with exit code 3; the next session starts again from the edits, strips those pins'
# nets of their wires and routes them globally, and the make rule runs it until the route ends
source flow/backend_common.tcl
# the round's stage and report names, as in flow/eco.tcl
set eco_to [expr {[info exists ::env(ECO_TO)] && $::env(ECO_TO) ne "" ? $::env(ECO_TO) : "5_5_eco"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne "" ? $::env(ECO_NAME) : "eco"}]
open_corners $flow_dir/${eco_to}_grt.odb
set block [ord::get_db_block]
set pins_file $flow_dir/${eco_to}_pins.txt

# pins that met DRT-1231 in every ECO route so far, in both rounds, on nets that the edits had not
# touched (runs E7 and E8; E8's second round met the first two again after E7 had routed them anew):
# their nets are routed again from the first session, which saves a failed session of 14 to 23 min
# each time. A pin that a session still finds is added after them, as before
set pins {
  {g_quad\[3\].u_queue.g_residue\[0\].g_position\[2\].g_row\[1\].word\[7\]$_DFF_P_/SE}
  {g_quad\[3\].u_queue.g_residue\[2\].g_position\[1\].g_row\[3\].word\[3\]$_DFF_P_/SE}
  {g_quad\[1\].u_queue.g_item\[0\].g_row\[1\].entry\[33\]$_DFF_P_/SE}
  {g_quad\[3\].u_queue.g_residue\[0\].g_position\[0\].g_row\[1\].word\[44\]$_DFF_P_/D}
}
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  foreach pin [split [string trim [read $handle]] "\n"] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
}
if {[llength $pins]} {
  global_route -start_incremental
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco route: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: [$net getName] routed again for $pin"
  }
  global_route -end_incremental
}

# every net that the edits stripped must have come through with its global route
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr bare
  }
}
if {$bare} {
  error "eco route: $bare nets have neither wires nor global routes"
}

set route_log $reports/${eco_name}_route.log
utl::teeFileBegin $route_log
set failed [catch {
  detailed_route \
    -output_drc $reports/${eco_name}_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 5 \
    -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
  set handle [open $route_log]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $found]} {
    error "eco route: detailed route failed: $message"
  }
  set handle [open $pins_file a]
  foreach {line pin} $found {
    puts $handle $pin
    puts "eco route: no access point for $pin"
  }
  close $handle
  exit 3
}
check_antennas -report_file $reports/${eco_name}_antennas.txt
write_stage $flow_dir/$eco_to.odb
