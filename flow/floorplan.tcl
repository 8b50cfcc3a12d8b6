source flow/common.tcl

foreach lef [lef_files] {
  read_lef $lef
}
read_views
read_verilog $flow_dir/1_synth.v
link_design $top
read_sdc $::env(SDC_FILE)
set_parasitics
set block [ord::get_db_block]

# measured area against the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_flops [llength [scan_candidates]]
set flop_master [[ord::get_db] findMaster ${scan_flop}_ASAP7_75t_$primary_vt]
set twin_master [[ord::get_db] findMaster ${scan_twin}_ASAP7_75t_$primary_vt]
set scan_growth [expr {[microns [$twin_master getWidth]] - [microns [$flop_master getWidth]]}]
set scan_growth [expr {$scan_growth * [microns [$flop_master getHeight]]}]
set scanned_area [expr {$cell_area + $scan_flops * $scan_growth}]
set utilisation [expr {($scanned_area + $macro_area) / ($core_width * $core_height)}]

set handle [open $flow_dir/2_outline.tcl w]
puts $handle "set synth_cell_area [format %.3f $cell_area]"
puts $handle "set scan_flops $scan_flops"
puts $handle "set scan_cell_growth [format %.5f $scan_growth]"
puts $handle "set macro_area [format %.3f $macro_area]"
puts $handle "set core_width $core_width"
puts $handle "set core_height $core_height"
puts $handle "set utilisation [format %.4f $utilisation]"
close $handle
puts [format "outline: core %.3f x %.3f um, %.1f%% of it for the scanned cells and macros" \
  $core_width $core_height [expr {100 * $utilisation}]]

# die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# taps, dropping rows too short to hold their own
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_channel -halo_width_y $macro_halo_north -row_min_width $min_row_width

report_design_area
check_setup
write_db $flow_dir/2_floorplan.odb
