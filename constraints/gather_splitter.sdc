set_units -time ps -capacitance fF

# CLOCK
create_clock -name fclk -period 1111 [get_ports fclk]
set_clock_uncertainty -setup 33 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reorder buffer and fragment table macros have only a typical view, so they take 10%. They sit
# inside gather_way, so this applies only where their Liberty is loaded, as in flat timing.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

# COMMAND AND RETURN PORT
set client_inputs [get_ports {cmd_valid cmd_addr[*] cmd_line_len[*] cmd_line_count[*] cmd_pitch[*] cmd_source[*] ret_ready}]
set client_outputs [get_ports {cmd_ready ret_valid ret_data[*] ret_source[*] ret_last ret_error}]
set_input_delay {*}$outside -max 720 $client_inputs
set_input_delay {*}$outside -min 0 $client_inputs
set_output_delay {*}$outside -max 720 $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# MEMORY PORTS
foreach way {0 1 2 3} {
  set axi_inputs [get_ports [list m${way}_axi_arready m${way}_axi_rvalid m${way}_axi_rid[*] m${way}_axi_rdata[*] m${way}_axi_rresp[*] m${way}_axi_rlast]]
  set axi_outputs [get_ports [list m${way}_axi_arvalid m${way}_axi_arid[*] m${way}_axi_araddr[*] m${way}_axi_arlen[*] m${way}_axi_arsize[*] m${way}_axi_arburst[*] m${way}_axi_arcache[*] m${way}_axi_arprot[*] m${way}_axi_rready]]
  set_input_delay {*}$outside -max 500 $axi_inputs
  set_input_delay {*}$outside -min 0 $axi_inputs
  set_output_delay {*}$outside -max 500 $axi_outputs
  set_output_delay {*}$outside -min 0 $axi_outputs
}

# REGISTER PORT
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$outside -max 440 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 440 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# RESET
set_input_delay {*}$outside -max 555 [get_ports frst_n]
set_input_delay {*}$outside -min 0 [get_ports frst_n]
