# Two tile rows and the 12 um spine set the die height, and 108 um rows
# leave the die about 3:2 with the west strip and the east column beside the
# two tile columns.
set ::floor_utilization 0.54
set ::floor_height 108.0

# scan chains, as scan in and scan out port pairs
set ::scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
