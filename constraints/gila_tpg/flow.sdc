source constraints/gila_tpg/clocks.sdc

# scan_en and test_mode stay free here, so that the flow repairs the shift
# and reset bypass paths too
source constraints/gila_tpg/interface.sdc
