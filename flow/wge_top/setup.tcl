# floorplan, in um
set ::distributor_strip 20.0
set ::statistics_strip 20.0
set ::clocking_width 20.0
set ::pll_halo 6.0

# Channels are cut down to whole sites and rows, so that every partition edge
# stays on the placement grid. They stay 0.1 um under the 12 um limit because
# place_macro moves each partition onto its pin tracks, by up to 0.05 um.
set ::site_width 0.054
set ::row_height 0.270
set ::channel [expr {floor(11.9 / $::site_width) * $::site_width}]
set ::spine [expr {floor(11.9 / $::row_height) * $::row_height}]

# VDD and VSS bumps, each rail on its own grid, the two offset by half a pitch
set ::bump_pitch 50.0
set ::bump_pad 16.0

# the top's own scan chains, as scan in and scan out port pairs
set ::scan_chains {{scan_in[14] scan_out[14]} {scan_in[15] scan_out[15]}}
