source flow/common/scan.tcl
source flow/common/checks.tcl

scan_stitch scan_in scan_out

# buffers from timing-driven placement join the supplies
global_connect

check_sdc_objects $::env(LEVEL_SDC)
check_timing_setup
check_supplies
check_macros
check_pins
