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

# junctions of the band with the exit channel, and the channel's east end
# Where the band's and the spine's buses turn into the exit channel the
# detailed router left 1,013 of its 1,489 violations after iteration 14, in
# three boxes of 39,600 um2 whose cells filled 0.39 to 0.50 of their rows,
# about as much as the rest of the crossbar (run gila_tpg-route-16). The
# global placer fills each box to a quarter at most, so that met1 and met2
# there are left to the turning wires.
set exit_bottom [expr {[lindex [bank_row_bottoms] 1] + $bank_height}]
set exit_top [lindex [bank_row_bottoms] 2]
set band_east [lindex $band 1]
set spine_west [lindex $spine 0]
set junctions [list \
  [list [expr {$band_east - 100}] [expr {$exit_bottom - 40}] [expr {$band_east + 20}] [expr {$exit_bottom + 40}]] \
  [list [expr {$band_east - 100}] [expr {$exit_top - 60}] [expr {$band_east + 100}] [expr {$exit_top + 30}]] \
  [list [expr {$spine_west - 100}] [expr {$exit_bottom - 40}] $spine_west [expr {$exit_bottom + 80}]]]
# create_blockage -max_density, soft or not, left the 465 tap cells in the
# boxes outside the rows for the legalizer's check (DPL-0004)
foreach junction $junctions {
  set blockage [odb::dbBlockage_create $block {*}[lmap v $junction {ord::microns_to_dbu $v}]]
  $blockage setSoft
  $blockage setMaxDensity 25
}
puts "junction placement blockages: [llength $junctions]"
