source flow/common/scan.tcl
source flow/common/checks.tcl

# read registers, firm through global placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source flow/gila_tpg/confine.tcl
source flow/gila_tpg/crossbar_registers.tcl

# the top's own chain, bit 0, from the south edge below the band
# It runs in rows, because the banks block every vertical layer and a link
# between flops above and below a bank would have to go round it, and in
# zones whose edges are the bank columns' sides, because a row through a
# bank row linked flops either side of a bank (run record route-04): up the
# band, down the west column, up the east column, down the spine and strips.
source flow/gila_tpg/regions.tcl
lassign $band band_west band_east
lassign $spine spine_west
scan_stitch_zones {scan_in[0]} {scan_out[0]} [list \
  [list $band_west $band_east up] \
  [list 0.0 $band_west down] \
  [list $band_east $spine_west up] \
  [list $spine_west $die_width down]]

global_connect

check_sdc_objects $::env(LEVEL_SDC)
check_timing_setup
check_supplies
check_macros
