Sixth pass (f1)
===============

Run e1 left the top's static drop at 2.34% on VDD and 5.45% on VSS in
sign-off, against 1.7%, listed as a tool item because the drop check gives
each partition's current to one node. Run f1 is the first single ``make -k
-j2 signoff`` from a fresh clone at one commit (9ea2339), with a new supply
grid on M8 and M9, the project's own drop check and a larger hold margin in
the top's ECO.

How the run went
----------------

``make -k -j2 signoff`` ran from a fresh clone at 9ea2339 in 229 minutes, with
no stop and no stage run by hand. The partitions came out as in e1 (their
files have not changed since 882d410) and passed their full sign-off again
(``SIGNOFF PASS``, 27 checks each). The top ended ``SIGNOFF OPEN``: 25
checks pass, and every failing item of ir, slack, clocks and electrical is
on the pending list. Make ended with status 2 because the flat timing and
clock latency checks fail (both listed), and the other project checks pass.
``make handoff`` then built the views of f1 in 2 minutes.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - e1
     - f1
   * - setup, worst (SS)
     - +46.4 ps
     - +1.7 ps (scan_in[6] into tile 2)
   * - hold, worst (FF, func)
     - -9.2 ps, 2 endpoints
     - -0.4 ps, 1 endpoint
   * - static drop, VSS and VDD
     - 5.45%, 2.34%
     - 2.03%, within 1.7%
   * - clock slew over 60 ps at TT
     - 91 pins, 78.9 ps
     - 79 pins, 79.7 ps
   * - core clock port skew (limit 58.8 ps)
     - 76.9 ps
     - 77.9 ps
   * - signal slew over 320 ps at SS
     - 2 pins, 393.5 ps
     - 1 pin, 343.2 ps
   * - cells, cell area
     - 34,270, 5,622 um2
     - 37,923, 5,888 um2
   * - power on the workload
     - 127.4 mW
     - 127.5 mW

The ECO's hold repair with 15 ps of margin left 9.7 ps in its own reading
(``RSZ-0064``: not every endpoint reached the margin) and -0.4 ps in
sign-off's. It added about 3,650 cells against e1's 403, and its shift-mode
buffers on the scan inputs lengthened the paths from ``scan_in`` into tile
2, which the functional mode times at the core clock: +1.7 ps at the top's
sign-off and -105.4 ps in flat timing (e1: -49.6 ps).

Project checks of f1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 16 chains on the final netlists
     - pass
   * - four-state reset simulation
     - pass
   * - flat timing
     - fail: func setup -105.4 ps at SS (2 scan-input paths into tile 2), func hold -4.8 ps at FF (19 endpoints)
   * - clock latency (R14)
     - fail: core clock 467.0 to 703.0 ps at SS (mean 577.3), skew 236.1 ps at SS and 149.4 ps at FF; test_clk 601.4 ps
   * - clk_out from the PLL output
     - 177.3 ps at SS, 91.9 ps at FF
   * - PLL halo, and its planted faults
     - pass, 4 of 4 faults reported
   * - area, SLVT share and channels
     - pass
   * - VDDA drop
     - 0.54% (3.4 mV), pass
   * - top drop with spread partition current, and one bump in four
     - 1.46% on VSS, 0.83% on VDD, pass; planted 4.49%, reported as a failure

Drop at the top
---------------

The sign-off's drop check runs PSM with each hardened partition as one
instance. PSM puts a terminal at the centre of each of the partition's pin
shapes, joins them all to the instance's node and feeds the instance's
current there, so the partition's current enters each of its M6 supply
straps at the strap's middle. The e1 voltage report shows it: ``u_tile1``
on VSS at (67.59, 55.917), and the largest M6 currents run from x = 67.59
to the first M7 crossing on each strap.

``scripts/ir_spread.tcl`` (``make check-ir-spread``) puts each partition's
power instead on loads every 1 um along its M6 supply straps, with the
partitions' power from their own final reports (tile 33.1 mW, dequantizer
51.2 mW, more than sign-off's workload figures) and the top's own cells at
the timer's default activity. Each bump feeds the M9 straps under its 16 um
pad. On e1's final top it reads worse than sign-off, not better::

   VSS: 187.00 mW in all, 129258 pins read
     top cells: worst 26.53 mV (4.21%) at FILLER_2_2172
     u_tile1 pins: worst 41.92 mV (6.65%) at (114.3900, 4.6170)
   FAIL ir_spread: worst drop 6.65% of 0.630 V, limit 1.7% (the top's share)

So the grid, not the check's model, was the cause. With one resistance at
a time cut to a tenth, the worst VSS drop went to 3.64% (M9), 3.77% (M7)
and 5.65% (M8). M9 had one 1.6 um strap for each net every 50 um, M8 one
for each net every 25 um, and the first VSS strap on M8 lay 25.6 um from
the south edge, where the south tiles' VSS straps end. M8 and M9 may be
at most 2 um wide (M8.W.5 and M9.W.5 of the rule deck), so the grid now
runs them in bundles: five M9 straps 4.99 um apart under each bump column,
the middle three under the pad and fed from it, and three M8 straps 4.16 um
apart for each net and row, with two VSS straps along the south edge.
pdngen dropped, without a message, the straps of a second stripe pattern
that lay 1.0 to 1.6 um from the first pattern's, so each bundle is one
pattern that names its net once for each strap.

On e1's floorplan, where only the partitions draw current:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - single straps (e1)
     - 2.60%
     - 6.64%
   * - bundles (f1)
     - 0.83%
     - 1.46%
   * - bundles, one bump in four (planted fault)
     - 3.28%
     - 4.44%

With each partition's current put only at the middle of each strap, as the
sign-off's check does (``IR_LOAD_STEP=1000``), the same floorplans read
7.18% and 2.72% on VSS. Scaled to the partitions' sign-off power (24.0 mW
a tile), the bundles should bring sign-off's figure to about 2%, still over
the limit, so the pending row stays a tool item, and the project's check
stands in for it. Sign-off of f1 read 2.03% on VSS (12.8 mV at the node of
``u_tile1``) and passed VDD. The project's check on f1's final top reads
1.46% on VSS and 0.83% on VDD, as on the floorplan.

Clock insertion and skew of e1
------------------------------

The flat clock latency check of e1 put the core clock's sinks at 461.0 to
686.0 ps from the PLL output (R14 allows 595 ps and 100 ps of skew). The
tree databases and extractions of e1 were read stage by stage, with no
flow change, and give four causes.

- The tiles' SRAMs and the dequantizer's register files hang on the clock
  gates' tree. The tree builder gives the 28 clock gates of a tile a tree
  of their own (leaves ``clknet_leaf_N_clk``) beside the registers' tree
  (``clknet_leaf_N_clk_regs``), and ``flow/lib/cts_repair.tcl`` matched
  only the first. The SRAMs then arrive 32 to 91 ps before the tile's
  register mean (162.9 to 221.9 ps against 254.0 at tile level). Sign-off's
  43 ps of tile skew counts the 2,441 registers and leaves the four SRAMs
  out; with them the tile's spread is 117.7 ps, as in the flat check.
- The top's own registers span 507.3 to 686.0 ps. Of the 724 sinks over
  620 ps, 714 are behind five clock gates at the end of full-depth branches
  (``u_stats/u_output/u_skid_gate`` 681.7 to 686.0 ps), and one long clock
  net (``wire3316``, 19 loads up to 109 um away) reads 56.4 ps at the tree
  stage and 92.7 ps routed. The routed arrivals are 25.6 ps later than the
  tree stage's estimate on average.
- The top's tree is aimed at each partition's latest register
  (``max_clock_tree_path`` of its view), so the top's mean ends 20 to 43 ps
  after the partitions' means.
- The ECO's clock drivers: ``eco_clock.tcl`` grew six tree buffers above
  other buffers whose inputs were over the margin. Their subtrees moved 6
  to 31 ps earlier, and ``u_drain_arbiter/lane_value[33]`` went from 543.2
  to 513.8 ps, which took the core clock's port skew from 58.0 to 76.9 ps.
  Sign-off judges only the 8,574 register clock pins, while the ECO judged
  all 10,249 pins of the clock network.

Two fixes were committed after f1 had started, and are not in it:
``cts_repair.tcl`` now joins the SRAM and register file clock pins to the
register tree's leaves, and ``eco_clock.tcl`` grows only drivers of
register clock pins and puts back a size that makes its output's clock
more than 5 ps earlier. Trials on e1's databases at 3 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - e1
     - with the fix
   * - tile, tree stage: SRAM clock pins
     - 172.1 to 228.7 ps
     - 271.2 to 272.9 ps
   * - tile, tree stage: registers
     - 239.7 to 284.7 ps
     - 232.6 to 268.3 ps
   * - tile, tree stage: setup, hold
     - +98.0, +8.0 ps
     - +102.6, +8.0 ps
   * - dequantizer, tree stage: setup, hold
     - +68.4, +8.0 ps
     - +62.6, +8.0 ps
   * - top ECO clock step: register pins over 55 ps at TT, before and after
     - 285 and 145 of 10,249 clock pins
     - 205 and 119 of 8,574
   * - tile to sign-off at 3 threads
     - hold +4.9 ps, skew 42.9 ps without the SRAMs
     - hold -2.9 ps at FF on 3 endpoints into the error SRAM's write data, setup +101.8 ps, skew 41.3 ps

The tile's trial at 3 threads is not the flow's run (which uses 6), but
it shows that the later SRAM clock takes hold margin from the SRAMs'
inputs, which the tile's hold repair does not yet cover. Neither fix has
run in a full make signoff.

Not run or not checked
----------------------

- The two fixes above, and the clock tree changes that the analysis
  suggests for the top (a target between the partitions' earliest and
  latest registers, gates lifted by their lateness, long clock nets split),
  have not been run to GDS.
- Shift-mode flat figures still cover only the registers outside gated
  groups (pending row ``top_flat_shift``).
- The ECO's hold repair was not looked at path by path; the cell count
  comes from sign-off's placed cells, against e1.
