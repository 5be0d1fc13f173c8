# outline
set ::floor_utilization 0.54
set ::floor_height 102.6

# scan chains, as scan in and scan out port pairs
set ::scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
