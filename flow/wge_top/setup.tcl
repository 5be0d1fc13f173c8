# floorplan, in um
set ::distributor_strip 20.0
set ::statistics_strip 20.0
set ::clocking_width 20.0
set ::pll_halo 6.0

# Channels are cut down to whole sites and rows, so that every partition edge
# stays on the placement grid and no channel is wider than 12 um.
set ::site_width 0.054
set ::row_height 0.270
set ::channel [expr {floor(12.0 / $::site_width) * $::site_width}]
set ::spine [expr {floor(12.0 / $::row_height) * $::row_height}]

# VDD and VSS bumps, each rail on its own grid, the two offset by half a pitch
set ::bump_pitch 50.0
set ::bump_pad 16.0
