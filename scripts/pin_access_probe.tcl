# probe used in run F1 (runs/f1_full_flow.rst): on the ECO's edited database, runs the router's pin access
# and reports whether the pins that stopped an ECO route with DRT-1231 have a preferred access point, and
# how many connected pins have none. Run by hand from the project's root, with the flow's environment
# (FLOW_DIR, LIB_DIR, DESIGN_JSON, SDC_FILE, PLATFORM_DIR); it changes no file
source flow/backend_common.tcl
open_corners $::env(FLOW_DIR)/5_5_eco_grt.odb
set block [ord::get_db_block]
pin_access -verbose 1
set watch {
  {g_quad\[0\].u_queue.g_residue\[3\].g_position\[3\].g_row\[2\].word\[15\]$_DFF_P_/SE}
  {g_quad\[1\].u_queue.g_residue\[2\].g_position\[3\].g_row\[3\].word\[50\]$_DFF_P_/SE}
  {g_quad\[1\].u_queue.g_residue\[0\].g_position\[0\].g_row\[0\].word\[27\]$_DFF_P_/SI}
  {g_quad\[3\].u_queue.g_residue\[0\].g_position\[2\].g_row\[1\].word\[7\]$_DFF_P_/SE}
}
foreach pin $watch {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  set net [$iterm getNet]
  puts "probe: $pin pref [llength [$iterm getPrefAccessPoints]] wire [expr {[$net getWire] ne "NULL"}] placed [$inst getLocation]"
}
set none 0
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    incr total
    if {![llength [$iterm getPrefAccessPoints]]} {
      incr none
      if {$none <= 40} { puts "probe: no pref ap [$inst getName]/[[$iterm getMTerm] getName] wire [expr {[$net getWire] ne "NULL"}]" }
    }
  }
}
puts "probe: $none of $total connected pins without a preferred access point"
