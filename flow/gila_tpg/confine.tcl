# Modules kept to their regions after global placement
# The global placer put table access and crossbar cells in the channels
# south of bank 3 and beside the east column, while their other pins lay in
# the band or the exit channel. Those nets then crossed a bank, which has no
# routing capacity on met1 to met4, and global routing left 3,263 overflowed
# gcell edges over bank 3 and 1,255 over bank 1, which more rip-up
# iterations did not lower (run record route-04). Each cell of these modules
# that lies outside its regions is moved to the nearest point inside them,
# and the legalizer then finds it a site.
source [file join [file dirname [info script]] regions.tcl]

# regions in um: {x_min y_min x_max y_max}
proc confine { prefix boxes } {
  set block [ord::get_db_block]
  set keepout [ord::microns_to_dbu $::confine_keepout]
  set moved 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      continue
    }
    incr count
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach box $boxes {
      lassign [lmap v $box {ord::microns_to_dbu $v}] x0 y0 x1 y1
      set x0 [expr {$x0 + $keepout}]
      set y0 [expr {$y0 + $keepout}]
      set x1 [expr {$x1 - $keepout - $width}]
      set y1 [expr {$y1 - $keepout - $height}]
      set nx [expr {min(max($x, $x0), $x1)}]
      set ny [expr {min(max($y, $y0), $y1)}]
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $nx $ny]
      }
    }
    lassign $best distance nx ny
    if {$distance > 0} {
      $inst setLocation $nx $ny
      incr moved
    }
  }
  if {$count == 0} {
    utl::error FLW 860 "no cells named ${prefix}* to confine"
  }
  puts "confine: $moved of $count cells of $prefix moved into their regions"
}

set ::confine_keepout $macro_keepout
lassign $band band_west band_east
lassign $spine spine_west spine_east
set bottoms [bank_row_bottoms]
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / 1000.0}]
set exit_bottom [expr {[lindex $bottoms 1] + $bank_height}]
set exit_top [lindex $bottoms 2]

set band_box [list $band_west 0.0 $band_east $die_height]
set exit_box [list $band_west $exit_bottom $spine_west $exit_top]
set spine_box [list $spine_west 0.0 $spine_east $die_height]

confine u_table_access/ [list $band_box]
confine u_crossbar/ [list $band_box $exit_box $spine_box]
confine g_table_ [list $band_box]
