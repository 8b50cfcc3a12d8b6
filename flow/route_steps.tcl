# detailed route in steps of double-size clips, to bound the router's memory.
# The router keeps each worker's check data until the batch of workers ends, and each worker's data
# covers its clip grown by 2 um on every side. A batch holds every fourth clip of the die, up to 1,024,
# so at the router's 7 GCells (3.99 um) a batch is about 870 clips of 8 x 8 um: 47.8 GB at its peak in
# runs R5 and E11. At 14 GCells a batch is about 218 clips of 12 x 12 um, about 56% of that data.
# The passes are the router's own list of the first 42 (FlexDR strategy of this OpenROAD, with its
# route-shape cost 8 and marker cost 32), with every clip of 7 and 5 GCells and its offset doubled; the
# clips of 3 stay, since batches of 1,024 workers cap them. Each row: clip size and offset in GCells,
# maze iterations, DRC, marker and fixed-shape costs, marker decay, rip-up mode as the router numbers
# them (0 DRC, 1 ALL, 2 NEARDRC, 3 INCR), and whether the route follows its guides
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

# the router's own rule: a full rip-up becomes incremental in the first three passes where nets come
# with wires, and in every pass where a net's wire is fixed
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

# run the passes after detailed_route -single_step_dr, until no violation is left or the last pass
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
