# The partition is tall and narrow to fit the east column, with room above
# it for the PLL and below it for the statistics.
set ::floor_utilization 0.52
set ::floor_height 129.6

# scan chains, as scan in and scan out port pairs
set ::scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
