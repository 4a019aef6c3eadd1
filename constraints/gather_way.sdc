set_units -time ps -capacitance fF

# CLOCK
create_clock -name fclk -period 1111 [get_ports fclk]
set_clock_uncertainty -setup 33 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# VARIATION
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The fakeram macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# BOUNDARY
# The timing views are written with bare ports, because write_timing_model adds the driving cell
# and the load into every arc (flow/gather_way/views.tcl sets timing_views).
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

# MEMORY PORT
# The top's 500 ps AXI budget, plus 40 ps for the top's port buffer and 6 um of edge margin.
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 540 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 540 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# SPINE INPUTS
# From spine flops, the farthest being the walker's at the north end, 170 um from a south copy's pins:
# 140 ps of repeated wire, 50 ps clock to output, 70 ps of skew and 140 ps for the top's own buffers.
set spine_inputs [get_ports -filter "direction == input" {frag_* beat_credit cfg_* frst_n}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Another way's tok_out_ flop through the token router: 250 ps to that way's pin, 210 ps of router
# gates and 150 um of wire between opposite copies, 70 ps of skew and 20 ps of margin.
set token_inputs [get_ports tok_in_*]
set_input_delay {*}$outside -max 550 $token_inputs
set_input_delay {*}$outside -min 0 $token_inputs

# SPINE OUTPUTS
# Into spine flops up to 180 um away (stat_ to the register block at the south end): 145 ps of wire,
# 20 ps setup and 70 ps of skew, with the rest for the top's buffers.
set spine_outputs [get_ports -filter "direction == output" {frag_credit stat_*}]
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Beat control feeds the merge's expect lookup, which needs about 653 ps after the pin before the
# head queue flops. These outputs come straight from flops at the pin, so the way keeps only
# clock to output and the pin buffer, and the spine gets 700 ps.
set beat_control [get_ports {beat_valid beat_source* beat_seq* beat_last beat_error}]
set_output_delay {*}$outside -max 700 $beat_control
set_output_delay {*}$outside -min 0 $beat_control

# The way keeps 250 ps from its clock to the tok_out_ pin, which leaves 1111 - 33 - 250 for the router
# and the receiving way, as tok_in_ assumes.
set token_outputs [get_ports tok_out_*]
set_output_delay {*}$outside -max 828 $token_outputs
set_output_delay {*}$outside -min 0 $token_outputs

# Macro data to the spine's head queue register near these pins: 75 um of wire (60 ps), 25 ps setup,
# 70 ps of skew and 45 ps of margin.
set beat_data [get_ports beat_data*]
set_output_delay {*}$outside -max 200 $beat_data
set_output_delay {*}$outside -min 0 $beat_data
