# probe used in run E11 (runs/e11_eco.rst): on an ECO round's edited database (5_5_eco_grt.odb), runs the
# router's pin access and flow/stale_access.tcl, and reports whether the search lists the pins that
# stopped run E10's route sessions with DRT-1231, and how many pins and nets it lists in all. Run by
# hand from the project's root with the flow's environment (FLOW_DIR, LIB_DIR, DESIGN_JSON, SDC_FILE,
# PLATFORM_DIR); it changes no file. It ends with exit code 1 if a pin of E10 is not listed
source flow/backend_common.tcl
source flow/stale_access.tcl
open_corners $::env(FLOW_DIR)/5_5_eco_grt.odb
set block [ord::get_db_block]
pin_access
set watch {
  {g_quad\[0\].u_queue.g_residue\[3\].g_position\[3\].g_row\[2\].word\[15\]$_DFF_P_/SE}
  {g_quad\[1\].u_queue.g_residue\[2\].g_position\[3\].g_row\[3\].word\[50\]$_DFF_P_/SE}
  {g_quad\[1\].u_queue.g_residue\[0\].g_position\[0\].g_row\[0\].word\[27\]$_DFF_P_/SI}
}
set start [clock seconds]
set found [stale_access_pins $block]
set listed [lmap item $found {lindex $item 1}]
puts "probe: [llength $found] pins on [llength [lsort -unique [lmap item $found {lindex $item 0}]]] nets, [expr {[clock seconds] - $start}] s"
set missed 0
foreach pin $watch {
  set index [lsearch -exact $listed $pin]
  if {$index < 0} {
    puts "probe: not listed $pin"
    incr missed
  } else {
    puts "probe: listed [lindex $found $index]"
  }
}
exit [expr {$missed ? 1 : 0}]
