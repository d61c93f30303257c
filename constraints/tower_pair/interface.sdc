# drivers and loads
# The timing views are written without the clock's driver, because
# write_timing_model would add its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports clk]
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slot payload from the slot registers in the strip
set slot_inputs [get_ports {slot_data[*] slot_valid slot_error}]
set_input_delay {*}$outside -max 5.5 $slot_inputs
set_input_delay {*}$outside -min 0.0 $slot_inputs

# primitives to the output register at the notch corner
set primitive_outputs [get_ports {tp_data[*] tp_valid}]
set_output_delay {*}$outside -max 6.5 $primitive_outputs
set_output_delay {*}$outside -min 0.0 $primitive_outputs

# configuration read, combinational from cfg_addr to cfg_rdata
set_input_delay {*}$outside -max 3.0 [get_ports {cfg_addr[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_addr[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# configuration write bus, reset and test controls
set distant_inputs [get_ports {cfg_we cfg_wdata[*] rst_n scan_en scan_in}]
set_input_delay {*}$outside -max 6.0 $distant_inputs
set_input_delay {*}$outside -min 0.0 $distant_inputs
set_output_delay {*}$outside -max 6.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
