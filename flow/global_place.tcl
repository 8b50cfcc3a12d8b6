source flow/common.tcl
open_stage $flow_dir/4_1_scan.odb

# synthesis buffers go, so the placer's own repair starts clean
remove_buffers

# one tie cell per load, and a buffer at every port
foreach tie [list $tie_high_cell $tie_low_cell] {
  lassign $tie cell pin
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout [get_name [get_property $lib_cell library]]/$cell/$pin
}

# a macro's tied pins share one tie cell for each constant: repair_tie_fanout gives every load its own,
# and the 1,536 TIEHI cells on the SRAMs' write masks (24 macros, 64 pins each) took 67 um2, which put
# the placed utilisation of run P7 at 53.05% against 52% +/- 1. The pins stand side by side on the
# macro's edge, so one short net serves them
set block [ord::get_db_block]
set tie_masters [list [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]]
set merged 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $kept $master]} {
      dict set kept $master $net
      continue
    }
    set tie [$driver getInst]
    $iterm disconnect
    $iterm connect [dict get $kept $master]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr merged
  }
}
puts "tie cells: $merged macro pins moved onto their macro's own tie cell for the constant"
buffer_ports

# buffer_ports passes over inputs held by case analysis, so they get theirs here
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$net getName] in {clk reg_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set name [$bterm getName]
  insert_buffer -buffer_cell [lindex $pass_buffer_cell 0] -net $name -buffer_name ${name}_input -net_name ${name}_buffered
}

# target density: the uniform density plus a share of the free area above it
set uniform [gpl::get_global_placement_uniform_density]
set density [expr {$uniform + (1 - $uniform) * $place_density_addon}]
puts [format "placement density %.3f, uniform %.3f" $density $uniform]
global_placement -timing_driven -density $density
global_connect
estimate_parasitics -placement
report_design_area
write_db $flow_dir/4_2_global.odb
