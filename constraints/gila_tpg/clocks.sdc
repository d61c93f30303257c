create_clock -name clk -period 12.475 [get_ports clk]

# aclk is clk passed by the clock gate at the first core edge of every
# crossing, one pulse of half a core period every two core periods.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_aclk_gate/u_cell/GCLK]

set_clock_uncertainty -setup 0.35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]
