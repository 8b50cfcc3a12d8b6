# The router keeps each worker's check data, its clip grown by 2 um a side, until the worker's batch
# ends, and a batch is every fourth clip of the die. At its own 7 GCells that peaked at 47.8 GB, so the
# router's pass list runs here with clips and offsets of 7 and 5 GCells doubled. Clips of 3 stay, since
# the router caps a batch at 1,024 workers. Columns: size, offset, maze iterations, DRC, marker and
# fixed-shape costs, marker decay, rip-up mode (0 DRC, 1 ALL, 2 NEARDRC, 3 INCR), follow guides
set route_steps {
  {14   0 3    8   0    8 0.950 1 1}
  {14  -4 3    8   8    8 0.950 1 1}
  {14 -10 3    8   8    8 0.950 1 1}
  {14   0 8    8  32   16 0.950 0 0}
  {14  -2 8    8  32   16 0.950 0 0}
  {14  -4 8    8  32   16 0.950 0 0}
  {14  -6 8    8  32   16 0.950 0 0}
  {14  -8 8    8  32   16 0.950 0 0}
  {14 -10 8    8  32   16 0.950 0 0}
  {14 -12 8    8  32   16 0.950 0 0}
  {14   0 8   16  32   24 0.950 0 0}
  {14  -2 8   16  32   24 0.950 0 0}
  {14  -4 8   16  32   24 0.950 0 0}
  {14  -6 8   16  32   24 0.950 0 0}
  {14  -8 8   16  32   24 0.950 0 0}
  {14 -10 8   16  32   32 0.950 0 0}
  {14 -12 8   16  32   32 0.950 0 0}
  {14  -6 8    8  32   32 0.950 1 0}
  {14   0 8   32  32   32 0.950 0 0}
  {14  -2 8   32  32   32 0.950 0 0}
  {14  -4 8   32  32   80 0.950 0 0}
  {14  -6 8   32  32   80 0.950 0 0}
  {14  -8 8   32  32   80 0.950 0 0}
  {14 -10 8    8  32   80 0.950 2 0}
  {14 -12 8   32  32   80 0.950 0 0}
  {10  -4 8    8  32   80 0.950 1 0}
  {14   0 8   64  64   80 0.950 0 0}
  {14  -2 8   64  64   80 0.950 0 0}
  {14  -4 8   64  64   80 0.950 0 0}
  {14  -6 8   64  64   80 0.950 0 0}
  {14  -8 8    8  32  400 0.950 2 0}
  {14 -10 8   64  64  400 0.950 0 0}
  {14 -12 8   64  64  400 0.950 0 0}
  { 3  -1 8    8  32  400 0.950 1 0}
  {14   0 8  128 128  400 0.950 0 0}
  {14  -2 8  128 128  400 0.950 0 0}
  {14  -4 8  128 128  400 0.950 0 0}
  {14  -6 8    8  32  400 0.950 2 0}
  {14  -8 8  128 128  400 0.950 0 0}
  {14 -10 8  128 128  400 0.950 0 0}
  {14 -12 8  128 128  800 0.990 0 0}
  { 3  -2 8    8  32  800 0.990 1 0}
}

# as in the router, a full rip-up is incremental in the first three passes over existing wires, and
# in every pass over fixed ones
proc route_step_wires {block} {
  set routed 0
  set fixed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set routed 1
    $decoder begin [$net getWire]
    $decoder next
    if {[$decoder getWireType] eq "FIXED"} {
      set fixed 1
      break
    }
  }
  return [list $routed $fixed]
}

# passes after detailed_route -single_step_dr
proc route_in_steps {block end_iteration} {
  lassign [route_step_wires $block] routed fixed
  puts "route steps: nets with wires $routed, fixed wires $fixed"
  set iteration 0
  foreach step $::route_steps {
    if {$iteration > $end_iteration} {
      break
    }
    lassign $step size offset maze drc marker fixed_shape decay mode guide
    if {$mode == 1 && ($fixed || ($routed && $iteration <= 2))} {
      set mode 3
    }
    puts "route steps: pass $iteration clip $size offset $offset rip-up mode $mode"
    drt::step_dr $size $offset $maze $drc $marker $fixed_shape $decay $mode $guide
    set violations [detailed_route_num_drvs]
    puts "route steps: pass $iteration left $violations violations"
    if {$violations == 0} {
      break
    }
    incr iteration
  }
  drt::step_end
  return [detailed_route_num_drvs]
}
