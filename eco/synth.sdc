# Added to the flow's SDC for the synthesis of the changed RTL only
# Synthesis estimates the counters' adders without wires and builds them as
# chains of 26 gates, which the routed layout reads 200 ps slower than the
# clock allows. A tighter bound between their own registers makes synthesis
# build them in 13 levels. The layout and the sign-off never read this file.
set_max_delay 600 -from [get_cells {u_control.u_counters.*_count*}] -to [get_cells {u_control.u_counters.*_count*}]
