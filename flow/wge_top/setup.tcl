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

# the top's own scan chains, as scan in and scan out port pairs, each
# stitched between the two retiming flops of its ports
set ::scan_chains {{scan_in[11] scan_out[11]} {scan_in[12] scan_out[12]} {scan_in[13] scan_out[13]}
  {scan_in[14] scan_out[14]} {scan_in[15] scan_out[15]}}

# clock wire estimate
# The tree's delays are set before routing from estimated wires, and the top's
# clock nets are long. With the M5 figures (flow/lib/session.tcl) the estimate
# of run c1's routed database put the top's 8,302 register clock pins 81.1 ps
# later on average than its extracted parasitics at SS (standard deviation
# 19.5 ps), while the chains of delay buffers, whose delay is the cells', came
# out alike. The tree stage balanced those chains against the inflated mean,
# and the lock qualifier's arrived 150 ps after the routed mean (port skew and
# rst_n removal misses). 0.0097 ohm/um and 0.12 fF/um, M5 at twice its width,
# put the same pins 6.6 ps early on average (standard deviation 12.9 ps).
# Signal wires keep the platform's figures.
set_wire_rc -clock -resistance 0.0097 -capacitance 0.12
