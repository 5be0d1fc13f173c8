Top placement
=============

Run p4 placed the top on the partitions' abstracts, which are written from
their placed databases, one corner per session, from an SDC without
set_driving_cell (flow/lib/abstract.tcl). The die is 331.3 x 227.9 um (1.45:1),
the tiles stand in two columns of two with the south row mirrored, the
dequantizer sits on the spine in the east column, and the PLL's north side is
5.9 um from the die edge.

The first run on the real abstracts showed scan_en driving 9,490 loads straight
from its port, with a slew of about 312 ns, and test_mode driving 19 loads
across the die. The functional SDC holds both at 0 by case analysis, so
buffer_ports skips them and repair_design leaves a net driven only by a port.
flow/wge_top/port_buffers.tcl lifts the case analysis for that session and puts
a named BUFx4 on each port (insert_buffer without names crashes), after which
repair builds the trees (172 buffers). Slack moved from +95.0 to +95.2 ps.

The same run found 1,438 supply pins open in the tile and 2,856 in the
dequantizer, all on buffers added by placement repair, and partitions routing
up to M7. Placement repair now ends with global_connect, and both partitions
set M6 as their top routing layer. scripts/check_targets.tcl then passes every
item on all three placed levels::

   wge_top: 21 items, supply pins 68,606 of 68,606 connected, widest channel
   11.880 um, PLL 5.910 um from the north edge, chains of 4,693 and 4,694 flops

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Worst endpoint
   * - wge_tile
     - +37.3
     - 0
     - 24,820
     - scan_en to SE pins
   * - wge_dequant
     - +30.9
     - 0
     - 30,270
     - scan_en to SE pins
   * - wge_top
     - +95.2
     - 0
     - 27,575
     - scan_in[13] to u_dequant/scan_in[1]

Clocks are ideal in every figure, and the top's figures rest on abstracts of
placed partitions, so they are estimates. Left open: 164 pins on a constant
net in the next-scale multiplier exceed the 320 ps slew limit (repair skips
constant nets); a few scan nets stitched after global placement are slow;
before the clock tree, hold reads -7.3 ps at the ring reset synchronizer and
about -2 ps on grad_tdata; pdngen reports 24 places without a via between M6
and M7 on the dequantizer's VSS straps (PDN-0110), not yet examined.
