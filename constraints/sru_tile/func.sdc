# sru_tile, functional mode (ps, fF)

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low outside scan shift
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every input is registered at its pin and every output leaves a register, so
# the top keeps 65% of the cycle (650 ps) on each side. The scan ports get the
# same budget here so that no chain end is left untimed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n bc_* scan_in[*]}]
set outputs [get_ports {res_* scan_out[*]}]
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0 $outputs
