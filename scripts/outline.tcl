# corners of the die polygon in database units, without the closing repeat
proc die_outline { block } {
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point getX] [$point getY]]
  }
  if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }
  return $outline
}
