source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_bottoms [bank_row_bottoms]

# table banks
# Bank 2L stands west of the band, mirrored so that port 0 (clk0, csb0,
# addr0 on the macro's west edge) faces the band, and bank 2L+1 east of it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $bank_master} {
    continue
  }
  if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} {
    utl::error FLW 801 "bank [$inst getName] has no bank number"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set y [lindex $row_bottoms [expr {$bank / 2}]]
  if {$bank % 2 == 0} {
    set x [expr {[lindex $band 0] - $width}]
    set orientation MY
  } else {
    set x [lindex $band 1]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# partitions
# The payload and primitive pins lie on one long edge, which faces the
# strip of its row: u_pair2 and u_pair3 south, u_pair0 and u_pair1 north.
set master [[ord::get_db] findMaster $partition_master]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr pin_count
}
set pins_south [expr {$pin_y / $pin_count < $height / 2}]

# The east column stands flush with the core's east edge, which the site
# grid puts 0.06 um inside the outline, so its channel is 39.94 um.
lassign $partition_origin x0 y0
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set columns [list $x0 [expr {$core_right - $width}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {![regexp {u_pair(\d+)} [$inst getName] -> pair]} {
    utl::error FLW 802 "partition [$inst getName] has no number"
  }
  set column [expr {$pair % 2}]
  set north [expr {$pair < 2}]
  set x [lindex $columns $column]
  set y [expr {$y0 + $north * ($height + $partition_channel)}]
  set orientation [expr {$north == $pins_south ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# keep-outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
  }
}

# plain channels between the partitions
set x_mid [expr {$x0 + $width}]
set y_mid [expr {$y0 + $height}]
set y_top [expr {$y0 + 2 * $height + $partition_channel}]
create_blockage -region [list $x_mid $y0 [lindex $columns 1] $y_top]
create_blockage -region [list $x0 $y_mid [lindex $notch 2] [expr {$y_mid + $partition_channel}]]

# channels between bank rows
# Soft blockages keep the global placer from filling these channels, whose
# mouths would then overflow. The exit channel stays open for the crossbar.
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double($dbu)}]
foreach row {0 2} {
  set bottom [expr {[lindex $row_bottoms $row] + $bank_height}]
  set top [lindex $row_bottoms [expr {$row + 1}]]
  foreach {left right} [list 0.0 [lindex $band 0] [lindex $band 1] [lindex $spine 0]] {
    create_blockage -soft -region [list $left $bottom $right $top]
  }
}
