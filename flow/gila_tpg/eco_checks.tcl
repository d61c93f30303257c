# Checks of the routed-database repair (eco.tcl): every net that the
# repair gives to the router has guides, and every net has wires after it.

# nets of two or more pins, and of those the ones without guides or wires
proc connected_nets { nets } {
  set connected {}
  foreach net $nets {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend connected $net
    }
  }
  return $connected
}
proc check_nets { nets what test } {
  set missing {}
  foreach net [connected_nets $nets] {
    if {![{*}$test $net]} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "eco: [llength $missing] nets without $what: [lrange $missing 0 9]"
  }
  puts "check: every connected net of [llength $nets] has $what"
}
proc has_guides { net } {
  expr {[llength [$net getGuides]] > 0}
}
proc has_wire { net } {
  expr {[$net getWire] ne "NULL"}
}
