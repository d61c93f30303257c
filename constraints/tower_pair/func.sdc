create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode: the scan multiplexers select the functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/tower_pair/interface.sdc
