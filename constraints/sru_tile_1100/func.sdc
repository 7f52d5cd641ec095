# sru_tile at 1.1 GHz, functional mode (ps, fF)

create_clock -name clk -period 909 [get_ports clk]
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
# the top keeps 65% of the cycle (591 ps) on each side. The scan ports get the
# same budget here so that no chain end is left untimed.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]
lassign [tile_reference clk] outside mean
set inputs [get_ports {rst_n bc_* scan_in[*]}]
set outputs [get_ports {res_* scan_out[*]}]
set_input_delay {*}$outside -max [expr { $mean + 591 }] $inputs
set_input_delay {*}$outside -min $mean $inputs
set_output_delay {*}$outside -max [expr { 591 - $mean }] $outputs
set_output_delay {*}$outside -min [expr { -$mean }] $outputs
