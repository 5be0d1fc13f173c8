Top, fourth pass (d1)
=====================

Run c1 left the top's sign-off open on a rail short, hold, the lock
qualifier's clock arrival, clock and signal slew, the rst_n bound, one
crossing and one M5 marker. Run d1 takes the top alone through the flow again
on the partitions of c1, whose files have not changed, with the fixes below.
It was started at commit ded28f7. Its clock tree stage ran in a second
checkout with the files of commit 979bf3b (one figure in a comment of
``cts_finish.tcl`` differed), and its results were copied into the build,
whose route and finish stages then ran at 979bf3b.

Rails and their via bars
------------------------

The short of c1 was not the rail pieces that the grid step had cut at the
tiles' edges but the M1 to M2 via bar along each of the two rails at y 185.49
and 185.76 um, which the step left whole from x 0.007 to 331.337 um, across
tiles 0 and 2:

.. code-block:: text

   VDD block via1_2_331344_18_1_9204_36_36 7 185481 331337 185499

The grid step now cuts both rails back to the first site edge at least 18 nm
from a partition, where the channel's cells begin too, and draws each bar
again for each piece with as many cuts as fit. On c1's floorplan the step
leaves three pieces of each rail and of each bar, with every M2 to M3 via of
the rails in place.

Clock wire estimate
-------------------

The tree stage balances the top's registers and the partitions from
placement estimates. Read on c1's routed database, the estimate with the M5
figures put the clock pins 81 ps later than the extraction on average, while
the chains of delay buffers, whose delay is the cells', came out alike. The
lock qualifier's chain was therefore sized against an inflated mean, and it
arrived 150 ps after the routed one. The same 8,302 register clock pins and
five partition pins, estimated with other clock wire figures and compared with
the extraction (SS):

.. list-table::
   :header-rows: 1

   * - Clock wire
     - Mean of the top's registers
     - Estimate minus extraction, mean
     - Standard deviation
   * - extraction (sign-off's SPEF)
     - 550.8 ps
     - -
     - -
   * - M5 (0.0193 ohm/um, 0.172 fF/um)
     - 631.9 ps
     - +81.1 ps
     - 19.5 ps
   * - M6
     - 615.6 ps
     - +64.8 ps
     - 16.7 ps
   * - M7
     - 588.5 ps
     - +37.7 ps
     - 15.6 ps
   * - 0.0097 ohm/um, 0.12 fF/um
     - 544.3 ps
     - -6.6 ps
     - 12.9 ps

The top's sessions now take the last figures for clock wires; signal wires
keep the platform's.

Leaf balancing
--------------

The first tree of d1 still put the lock qualifier 68 ps after the mean, read
with the new figures on the stage's database: its chain of 22 BUFx4 had been
measured stacked at one point, and legalization spread it. The rounds now
legalize before they measure, and a round can take buffers out:

.. code-block:: text

   clock target 557.7 ps, top registers 489.9 ps
   leaf balancing round 0: 123 leaves, farthest 449.2 ps from the target, 248 buffers added, 0 removed
   leaf balancing round 1: 123 leaves, farthest 91.8 ps from the target, 2 buffers added, 45 removed
   leaf balancing round 2: 123 leaves, farthest 15.3 ps from the target, 1 buffers added, 2 removed
   leaf balancing round 3: 123 leaves, farthest 12.2 ps from the target, 0 buffers added, 0 removed

Read the same way, the qualifier's registers then arrive at 548 to 549 ps
against a mean of 575.6 ps. The tree's sink clusters are held within 60 um
(a 100 um cluster of c1 spread over 116 x 35 um, and its far pins read 143 ps
of clock slew at TT).

Constraints and RTL
-------------------

rst_n is asynchronous in the specification's crossing table, and is now
constrained as such: its input delay counts from the PLL output's edge, it is
bounded by one core period ignoring clock latency, and it has no removal
check. A trial sign-off of c1's layout with this reading (sdc, constrained,
exceptions, slack and clocks only) passed the sdc, constrained and exceptions
checks, and found nothing under the removal and port skew rows. Core
readiness leaves one register of the lock qualifier, cleared with the
qualifier, ahead of its ring synchronizer. ref_clk gets a buffer south of the
PLL halo (its slew at REF_CLK was 94.7 ps at SS against the PLL view's 80 ps),
and the global-route repair works to 20% under the slew limit.

The global-route stage's slew repair then put a BUFx16f over tile 2, which
legalization could not place (DPL-0036); every placed buffer over a
partition or the PLL keep-out is now moved off first, as the hold buffers
were.

Global route
------------

.. code-block:: text

   [INFO RSZ-0032] Inserted 4240 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
       final |  0 | 4240 | 0 | +0.5% | -48.441 | -3852.313 | u_stats/final_value_q[8]$_DFF_P_/D

The tree stage had added 3,630 hold buffers and closed hold with its
estimate. The global-route stage's repair, with its 12 ps margin, ended its
table at -48.4 ps when it reached its limit. That stage estimates the clock
nets from the layers' own figures (0.0193 ohm/um on M5), not from the
calibrated clock wire, which probably accounts for part of the difference;
this was not measured. Global routing ended with no overflow.

Results
-------

Detailed routing ended with one marker, the M5 spacing between pll_div[10]
and a VSS shape south of the PLL halo that c1 had too. The top's full
sign-off (run with ``--record`` at 79e045e, after the partitions' sign-off
was run again on their c1 layouts, PASS, because the RTL change made their
reports stale) ends open, every failing item on the pending list. A first
full run at af8af41, started while the partitions' sign-off was running,
found their reports missing for power, IR and levels. The run at 79e045e
ends ``SIGNOFF OPEN`` with 25 checks passing and slack, clocks, IR and routing
open:

.. code-block:: text

   fail hold/func/FF: -0.020314 ns (at least 0), u_stats/u_maxima/gen_bank[1].gen_entry[2].maximum_q[20]$_DFF_P_/QN
        to u_stats/u_output/skid_q[62]$_DFF_P_/SI; 167 of 18048 endpoints miss
   fail hold/shift/SS: -0.027554 ns (at least 0), u_clocking/u_lock_qualifier/u_stop_sync/q$_DFF_P_/QN
        to u_clocking/u_status_sync/meta[0]$_DFF_P_/SI; 3 of 519 endpoints miss
   pass port_skew/func/SS/core_clk 0.058454 ns (at most 0.0588), u_drain_arbiter/lane_value[33]$_DFF_P_/CLK at 0.5431, mean 0.6016
   fail slew/func/TT: 74.435 ps (at most 60), u_stats/u_maxima/gen_bank[2].gen_entry[7].maximum_q[4]$_DFF_P_/CLK; 144 of 8574 pins over
   fail drop/VDD: 2.336 % (at most 1.7), 14.7 mV at u_tile3 (174.618, 55.533)
   fail drop/VSS: 5.4476 % (at most 1.7), 34.3 mV at u_tile1 (67.59, 55.917)

.. list-table::
   :header-rows: 1

   * - Sign-off of the top
     - c1
     - d1
   * - setup, worst of modes and corners
     - +19.4 ps
     - +66.3 ps
   * - hold, func
     - -7.8 ps (15 endpoints)
     - -20.3 ps (167 endpoints, FF)
   * - hold, shift
     - -165.0 ps
     - -27.6 ps
   * - port skew, core clock
     - 150.6 ps (limit 58.8)
     - 58.5 ps
   * - rst_n removal
     - -33.8 ps
     - none (rst_n is asynchronous)
   * - clock pins over 60 ps at TT
     - 168 (worst 143.4 ps)
     - 144 (worst 74.4 ps)
   * - signal pins over 320 ps at SS
     - 8 and REF_CLK over 80 ps
     - none
   * - LVS and routing shorts
     - VDD to VSS through tiles 0 and 2
     - none
   * - IR drop, VDD and VSS
     - 2.34% and 5.45%
     - 2.34% and 5.45%
   * - cells after routing
     - 35,158
     - 32,947

The IR figures did not move when the short went, so they are the grid's own
and need their own analysis; the drop lies inside the tiles. Hold at FF got
worse, after a global-route repair that read the clock differently from the
tree stage (see above) and stopped at its limit, and the shift-mode misses
now run the other way (the lock qualifier's branch is early against the ring
tree, not late).

Flat timing and clock latency across the levels (the project's checks):

.. code-block:: text

   func   SS     setup        10.8            0.0          0   SPEF
   func   FF     hold        -20.3        -1013.4        163   SPEF
   shift  SS     hold        -27.6          -56.2          3   SPEF
   func   SS     core_clk  u_pll/CLK_OUT    23347     460.5     687.9     572.6     227.3   judged
   func   FF     core_clk  u_pll/CLK_OUT    23347     283.7     429.7     339.3     146.0   judged
   func   SS     clk_out   u_pll/CLK_OUT        1         -     171.6         -         -   hand-off

The top's own registers span 536 to 688 ps, the latest in the gradient
output's skid buffer, and the tiles' SRAMs are the earliest sinks. Scan
shift, the four-state simulation, the halo check and its planted-fault
self-test, the VDDA drop and the area report pass. The area report first
stopped on the top's new clock wire setting, which needs a timing library;
it now reads the top's sizes apart, and was run again.

What the next pass needs: hold repair that sees the clock as the tree stage
does (or a scripted hold fix on the routed database), shift-mode hold on the
chain hops next to the lock qualifier, an analysis of the grid's drop inside
the tiles, the M5 stripe end beside pll_div[10], and the spread of the top's
own registers in the flat clock latency.
