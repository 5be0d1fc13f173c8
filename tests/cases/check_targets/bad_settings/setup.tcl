# an outline sized above the starting utilization, and one scan chain short
set ::floor_utilization 0.60
set ::floor_height 102.6
set ::scan_chains {{scan_in[0] scan_out[0]}}
