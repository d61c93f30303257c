# outline, in um
set die_width 3376.0
set die_height 2206.0
set notch {2036.0 1400.0 3376.0 2206.0}

# bank columns either side of the crossbar band
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set band {803.0 1103.0}
set spine {1846.0 2036.0}
set bank_margin 60.0
set bank_channels {60.0 300.0 60.0}

# partition array between the strips
set partition_master tower_pair
set partition_origin {2036.0 200.0}
set partition_channel 40.0
set strips {{0.0 200.0} {1200.0 1400.0}}

# cells keep this far from every macro edge
set macro_keepout 8.0

# Bottom edge of each bank row. A row's top edge is put 0.8 um above a
# multiple of 6.9 um, where the router was seen to reach the pins without
# overflow, so channels come out within about 1 um of their nominal widths.
proc bank_row_bottoms {} {
  upvar 1 bank_master bank_master bank_margin bank_margin bank_channels bank_channels
  set master [[ord::get_db] findMaster $bank_master]
  set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set bottoms {}
  set bottom $bank_margin
  foreach channel [concat $bank_channels 0.0] {
    set top [expr {round(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    set bottom [expr {$top - $height}]
    lappend bottoms [format %.3f $bottom]
    set bottom [expr {$top + $channel}]
  }
  return $bottoms
}
