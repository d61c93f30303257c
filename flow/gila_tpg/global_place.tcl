source flow/common/scan.tcl
source flow/common/checks.tcl

# read registers, firm through global placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source flow/gila_tpg/crossbar_registers.tcl

# the top's own chain, bit 0, from the south edge below the band
# It runs in rows, because the banks block every vertical layer and a link
# between flops above and below a bank would have to go round it.
scan_stitch {scan_in[0]} {scan_out[0]} rows

global_connect

check_sdc_objects $::env(LEVEL_SDC)
check_timing_setup
check_supplies
check_macros
