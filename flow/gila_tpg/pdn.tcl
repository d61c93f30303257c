source [file join [file dirname [info script]] regions.tcl]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The met4 and met5 straps end on the outline on all sides, where the
# chip's core ring feeds them, so both layers become pins.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# table banks
# The met5 straps cross the vertical met4 sides of each bank's ring.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout] -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

# partitions, joined on their met4 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout] -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
