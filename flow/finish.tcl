source flow/backend_common.tcl
open_corners $flow_dir/$::env(FINISH_FROM).odb
set block [ord::get_db_block]

# fill: every gap in every row, taps kept. The placer fills beside each cell with the filler of its
# threshold flavour (DPL-0050 without one), so each filler is given in every flavour
set fillers {}
foreach cell $fill_cells {
  foreach vt $vt_flavours {
    lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# a port buffered after stitching keeps its old net under the port's name, which the netlist would
# then drive twice: that net takes the buffer's name, and the port's net takes the port's
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set stale [$block findNet $name]
  if {$stale ne "NULL"} {
    $stale rename [$net getName]_[expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
  }
  $net rename $name
  puts "finish: net of port $name renamed"
}

source flow/net_names.tcl
rename_instance_nets

# views for hand-off; the netlist leaves out cells that have no logic
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $flow_dir/6_final.v

# final timing on extracted parasitics
extract_corners $flow_dir/6_final.spef
read_constraints
report_stage final
report_design_area
