create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_en stays free here, so that the flow repairs the shift paths too
source constraints/tower_pair/interface.sdc
