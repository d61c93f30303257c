source constraints/gila_tpg/clocks.sdc

# functional mode: scan multiplexers take functional data, and the resets
# come through their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/gila_tpg/interface.sdc
