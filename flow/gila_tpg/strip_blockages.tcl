# Soft placement blockages beside the east bank column
# The 60 um between the east column and the spine, beside each bank,
# collected cells of the band's and the spine's modules (table access,
# register block, read logic), whose nets then crossed the bank from side to
# side (run record route-04). Nothing there needs a cell: the banks' port 1
# pins on that side are driven from the channels. The blockages are soft,
# since the strip's taps lie under them and a hard blockage fails the
# legalizer's check (DPL-0033 on 931 taps); the global placer keeps out of
# a soft one, and repair buffers may still go there.
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / 1000.0}]
set east_column_edge [expr {[lindex $band 1] + [[[ord::get_db] findMaster $bank_master] getWidth] / 1000.0}]
set blockages 0
foreach bottom [bank_row_bottoms] {
  set top [expr {$bottom + $bank_height}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $east_column_edge] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [lindex $spine 0]] [ord::microns_to_dbu $top]]
  $blockage setSoft
  incr blockages
}
puts "east strip placement blockages: $blockages"
