set_units -time ps -capacitance fF

# CLOCK
create_clock -name fclk -period 10000 [get_ports fclk]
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

# SHIFT
# Scan shift holds scan_en high, so every flop takes its scan input and the chains are timed at 100 MHz.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

# EVERY PORT
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
