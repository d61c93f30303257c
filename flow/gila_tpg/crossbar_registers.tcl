# crossbar output registers
# Each output register and the gate that zeroes its input are moved onto
# the slice cell that drives them. The path from the read registers through
# the crossbar has one cycle, while the output register's own wire to the
# strips has a cycle of its own, and the global placer left the registers
# next to the strips (run record place-05).
set block [ord::get_db_block]

proc output_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set moved 0
foreach flop [$block getInsts] {
  if {![string match {u_crossbar/slot_half*} [$flop getName]]} {
    continue
  }
  set gate [output_driver [[$flop findITerm D] getNet]]
  set slice_cell NULL
  if {$gate ne "NULL"} {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [output_driver [$iterm getNet]]
        if {$driver ne "NULL" && [string match {u_crossbar/g_bit*} [$driver getName]]} {
          set slice_cell $driver
        }
      }
    }
  }
  if {$slice_cell eq "NULL"} {
    utl::error FLW 850 "output register [$flop getName] has no slice behind its input gate"
  }
  lassign [$slice_cell getLocation] x y
  foreach inst [list $flop $gate] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
if {$moved != 352} {
  utl::error FLW 851 "$moved crossbar output registers moved, 352 expected"
}
puts "crossbar output registers: $moved moved onto their slices"
