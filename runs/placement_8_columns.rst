Placement of the partitions at 8 columns
========================================

The first placement of both partitions (run p1) used the stock ORFS placement
stage, which repairs only slew, capacitance and fan-out. Synthesis had first
mapped to all three threshold voltages, which gave 38.9% SLVT cells in the tile
against the specification's 32%, so synthesis was restricted to LVT and RVT and
SLVT was left to the repair steps.

With that, the tile missed by 99.8 ps on 1,247 endpoints and the
dequantize-accumulate partition by 45.7 ps on 378::

   slack  depth buffer fanout  startpoint -> endpoint
   -99.8      0      3     65  scan_en -> activation_write_data[21]$_DFF_P_/SE
   -99.7      0      3     65  scan_en -> activation_write_data[14]$_DFF_P_/SE

The tile's misses were all on the scan enable tree. The port budget gives 70%
of the period to the outside, so 353 ps are left inside for a tree of about
3,000 SE loads, and placement had buffered it without regard to timing. The
dequantizer's worst register path was a 23-deep path in the FP32 multiplier.

Run p2 added setup repair after global placement (flow/lib/place_repair.tcl),
aiming 20 ps above zero because the scan chains, stitched by location right
after global placement, cost a few picoseconds in legalization. Both partitions
then met setup with no violating endpoint.

.. list-table::
   :header-rows: 1

   * - Level
     - p1 WNS / TNS (ps)
     - p2 WNS / TNS (ps)
     - p2 worst register-to-register slack (ps)
   * - wge_tile
     - -99.8 / -33,171
     - +18.4 / 0
     - +267.0
   * - wge_dequant
     - -45.7 / -2,336
     - +22.8 / 0
     - +134.2

Not checked in these runs: hold (clocks are ideal), global-route congestion,
IR drop, and the shift mode, in which OpenSTA leaves the SI pins of registers
behind clock gates with SE held at 1 untimed. The scan enable stays the worst
input path in both partitions and needs attention once the clock tree exists.
