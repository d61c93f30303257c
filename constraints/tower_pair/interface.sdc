# drivers and loads
# The timing views are written without drivers, because write_timing_model
# would add a driver's delay to every arc. The view script sets the slews
# that the top gives the pins instead.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}

# loads of the routed top at the pins
set_load 0.050 [get_ports {tp_data[*] tp_valid}]
set_load 0.100 [get_ports scan_out]
set_load 0.280 [get_ports {cfg_rdata[*]}]
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slot payload from the slot registers in the strip
# The minimum delays are negative because the top clocks its registers
# before the partition's, by up to 1.2 ns at slow.
set slot_inputs [get_ports {slot_data[*] slot_valid slot_error}]
set_input_delay {*}$outside -max 5.5 $slot_inputs
set_input_delay {*}$outside -min -0.1 [get_ports {slot_data[*] slot_error}]
set_input_delay {*}$outside -min -0.6 [get_ports slot_valid]

# primitives to the output register at the notch corner
set primitive_outputs [get_ports {tp_data[*] tp_valid}]
set_output_delay {*}$outside -max 6.5 $primitive_outputs
set_output_delay {*}$outside -min 0.0 $primitive_outputs

# configuration read, combinational from cfg_addr to cfg_rdata
set_input_delay {*}$outside -max 3.9 [get_ports {cfg_addr[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_addr[*]}]
set_output_delay {*}$outside -max 4.9 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# configuration write bus, reset and test controls
set distant_inputs [get_ports {cfg_we cfg_wdata[*] scan_en scan_in}]
set_input_delay {*}$outside -max 6.0 $distant_inputs
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_wdata[*] scan_en scan_in}]
set_input_delay {*}$outside -min -0.5 [get_ports cfg_we]
set_input_delay {*}$outside -max 7.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
