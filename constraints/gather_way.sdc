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

# The budgets come from flat timing of the four copies with 70 ps of skew between the spine and a copy.
# Minimum delays are the earliest arrival less 35 ps, so hold is repaired here against real paths. Less
# than the full skew is taken for hold because at 70 ps the AXI read inputs alone needed up to 102 ps of
# delay on 2,112 pin-corners; flat timing checks what the partitions' spread leaves.

# MEMORY PORT
# The top's 500 ps AXI budget, its path between the port and this pin (up to 109 ps in and 18 ps out)
# and the skew. Inputs stop at 560 ps, because the rlast path needs the rest inside.
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 560 $axi_inputs
set_input_delay {*}$outside -min -60 $axi_inputs
set_output_delay {*}$outside -max 590 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# SPINE INPUTS
# frag_token needs 918 ps after the walker's clock with the skew, but frag_addr needs 654 ps inside,
# so the budget stops at 420 ps. frag_token is then 130 ps over the cycle, which the walker or a register at this
# pin has to recover.
set spine_inputs [get_ports -filter "direction == input" {frag_* beat_credit cfg_* frst_n}]
set_input_delay {*}$outside -max 420 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# The token router's own flops launch tok_in_ and need 874 ps. The budget stops at 800 ps for the
# 276 ps that tok_in_source takes inside, which leaves that path 67 ps over the cycle.
set token_inputs [get_ports tok_in_*]
set_input_delay {*}$outside -max 800 $token_inputs
set_input_delay {*}$outside -min 0 $token_inputs

# SPINE OUTPUTS
# stat_outstanding into the register block needs 279 ps after the pin, with the skew 350 ps.
set spine_outputs [get_ports -filter "direction == output" {frag_credit stat_*}]
set_output_delay {*}$outside -max 350 $spine_outputs
set_output_delay {*}$outside -min -30 $spine_outputs

# The merge's expect lookup needs 1,093 ps after beat_source with the skew, and beat_source takes
# 401 ps inside, so no budget closes it. The way keeps 408 ps, and the lookup has to lose about 420 ps
# in the spine.
set beat_control [get_ports {beat_valid beat_source* beat_seq* beat_last beat_error}]
set_output_delay {*}$outside -max 670 $beat_control
set_output_delay {*}$outside -min -80 $beat_control

# The token router captures tok_out_ up to 625 ps after the pin, with the skew 695 ps.
set token_outputs [get_ports tok_out_*]
set_output_delay {*}$outside -max 700 $token_outputs
set_output_delay {*}$outside -min 0 $token_outputs

# Macro data reaches the spine's head queue register up to 190 ps after the pin, 260 ps with the skew,
# which the macro path inside just leaves.
set beat_data [get_ports beat_data*]
set_output_delay {*}$outside -max 260 $beat_data
set_output_delay {*}$outside -min -90 $beat_data
