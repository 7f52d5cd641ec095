# sru_tile at 1.1 GHz, for synthesis and layout (ps, fF)

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Unlike the functional mode, scan_en is left free and timed like the other
# inputs, so that the shift paths between flops get hold repair in the flow.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]
lassign [tile_reference clk] outside mean
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max [expr { $mean + 591 }] $inputs
set_input_delay {*}$outside -min $mean $inputs
set_output_delay {*}$outside -max [expr { 591 - $mean }] $outputs
set_output_delay {*}$outside -min [expr { -$mean }] $outputs
