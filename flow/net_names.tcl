# a net named like an instance makes the parasitic reader take the net's inner nodes for that
# instance's pins and drop them, so such nets (clock copies, port buffers) get a suffix
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set index 0
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      set new ${name}_net[incr index]
    }
    $net rename $new
    incr renamed
  }
  puts "nets named like an instance: $renamed renamed"
}
