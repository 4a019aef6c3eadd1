set_units -time ps -capacitance fF

# CLOCK
create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 33 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# MODE
# Shift mode holds scan_en high, so every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The fakeram macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

# FUNCTIONAL PORTS
# Every port has half the shift period on either side.
set functional_inputs [get_ports -filter "direction == input" {m_axi_* frag_* tok_in_* beat_credit cfg_* frst_n}]
set functional_outputs [get_ports -filter "direction == output" {m_axi_* frag_credit tok_out_* beat_* stat_*}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
