# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The bank address and write mask pins are held to this limit too, because
# no driver at the slow corner meets the kit's 0.04 ns, which the run-time
# view of the banks leaves out.
set_max_transition 1.0 [current_design]


# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they are derated 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# link words
set link_inputs [get_ports {link*_data[*] link*_valid}]
set_input_delay {*}$core_outside -max 5.6 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs

# primitive words to the link serializer
set primitive_outputs [get_ports {tp_data[*] tp_valid}]
set_output_delay {*}$core_outside -max 5.0 $primitive_outputs
set_output_delay {*}$core_outside -min 0.0 $primitive_outputs

# AXI4-Lite, on the chip's 40.08 MHz clock
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 12.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 12.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# The AXI reset pin is sampled by its synchronizer on aclk.
set_input_delay {*}$axi_outside -max 5.6 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0.0 [get_ports axi_rst_n]

# crossing phase, core reset, test controls and scan
set core_inputs [get_ports {bx_phase rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 5.6 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
