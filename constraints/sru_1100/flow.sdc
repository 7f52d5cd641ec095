# sru, for synthesis and layout (ps, fF), 1.1 GHz grade

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their cells get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Stream ports
source [file join [file dirname [info script]] port_reference.tcl]
set stream_in [get_ports in_* -filter "direction == input"]
set stream_in_ready [get_ports in_* -filter "direction == output"]
set stream_out_ready [get_ports out_* -filter "direction == input"]
set stream_out [get_ports out_* -filter "direction == output"]
port_input clk 450 0 $stream_in
port_output clk 450 0 $stream_in_ready
port_input clk 400 0 $stream_out_ready
port_output clk 400 0 $stream_out

# APB ports
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports apb_* -filter "direction == output"]
port_input apb_pclk 5000 0 $apb_in
port_output apb_pclk 5000 0 $apb_out

# Scan ports
# They carry nothing in this mode, but get half a period of their chain's
# clock so that no chain end is left untimed. Chains 0 to 7 shift on clk and
# chain 8 on apb_pclk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
port_input clk 455 0 $core_chains
port_output clk 455 0 $core_chain_ends
# Unlike the functional mode, scan_en is left free and timed like a core
# input, so that the shift paths between flops get hold repair in the flow.
port_input clk 455 0 [get_ports scan_en]
# scan_en also reaches the APB domain's flops and clock gates, where apb_pclk
# gives it half its period as in the other chains of that domain. Launched on
# clk, it would have to arrive there one core period before an apb_pclk edge,
# which no mode asks (both clocks shift at 100 MHz), and the repair after the
# tree stopped on that end. Setup between the two clocks through scan_en is
# therefore dropped, and hold only from apb_pclk into the core domain, where
# the core's own launch keeps the check.
port_input apb_pclk 5000 0 [get_ports scan_en] -add_delay
set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks apb_pclk]
set_false_path -from [get_clocks apb_pclk] -through [get_ports scan_en] -to [get_clocks clk]
port_input apb_pclk 5000 0 [get_ports {scan_in[8]}]
port_output apb_pclk 5000 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n enters only the core reset synchronizer, and apb_presetn only its two
# synchronizers (one on each clock). Their first stages may go metastable, so
# hold is not checked, and the delay to them is bounded by one core period.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Crossings between clk and apb_pclk
# Request and acknowledge each cross through a two-flop synchronizer, and the
# address, data and response buses beside them are held stable while a
# request is in flight. Hold is not checked across, and every crossing path
# is bounded by one core period, well inside the synchronizers' two cycles.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
