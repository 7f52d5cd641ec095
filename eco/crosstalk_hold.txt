# Delay cells in front of input ports whose hold the crosstalk bound fails
# (port, cells, cell), placed beside the port's load. Bound at FF before the
# cells, on release 1.2 with the tile's repair, hold in ps: scan_in[0] to [7]
# -21.5, -20.6, -27.7, -29.9, -27.4, -16.1, -18.0, -25.6, in_valid -0.8.
# SLVT cells cost the least setup at SS for their delay at FF, and scan_in[3]
# has the least setup to give (108.9 ps at SS). out_ready (-1.3 ps) gets
# none, since its path into the output counters' clock gate already misses
# setup at SS in the bound.
scan_in[0]  1  HB3xp67_ASAP7_75t_SL
scan_in[0]  1  HB1xp67_ASAP7_75t_SL
scan_in[1]  1  HB3xp67_ASAP7_75t_SL
scan_in[1]  1  HB1xp67_ASAP7_75t_SL
scan_in[2]  1  HB4xp67_ASAP7_75t_SL
scan_in[2]  1  HB1xp67_ASAP7_75t_SL
scan_in[3]  1  HB4xp67_ASAP7_75t_SL
scan_in[3]  1  HB1xp67_ASAP7_75t_SL
scan_in[4]  1  HB4xp67_ASAP7_75t_SL
scan_in[4]  1  HB1xp67_ASAP7_75t_SL
scan_in[5]  1  HB2xp67_ASAP7_75t_SL
scan_in[5]  1  HB1xp67_ASAP7_75t_SL
scan_in[6]  1  HB2xp67_ASAP7_75t_SL
scan_in[6]  1  HB1xp67_ASAP7_75t_SL
scan_in[7]  1  HB3xp67_ASAP7_75t_SL
scan_in[7]  1  HB1xp67_ASAP7_75t_SL
in_valid    1  HB1xp67_ASAP7_75t_SL
