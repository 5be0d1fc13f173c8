# The partition is tall and narrow to fit the east column, with room above
# it for the PLL and below it for the statistics.
set ::floor_utilization 0.52
set ::floor_height 129.6

# scan chains, as scan in and scan out port pairs
set ::scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}

# Supply straps: each gradient register file draws about 9 mA through its M4
# bars, which reach the partition's M6 pins only through the M5 straps over
# it. M5 straps every 1.35 um and M6 straps every 2.7 um (twice the tile's
# density) took the register file's own drop from 1.95 to 0.84 mV in an
# analyze_power_grid comparison on the placed partition.
set ::pdn_m5_pitch 1.35
set ::pdn_m6_pitch 2.7
