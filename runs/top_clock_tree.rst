Top clock tree
==============

The top clocks about 9,400 registers of its own, five partition clock pins
and the PLL's forwarded clock from one root at the lock gate, beside the PLL
in the north-east corner. Runs t0 (on the placed top of run p4, with the
partitions' placed abstracts) tried the tree builder's options; runs t1 to t3
built the tree of the flow on the routed partitions' abstracts.

Tree builder alone (t0)
-----------------------

Latency from the PLL output at SS, estimated from placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Free registers (2,694)
     - Gated registers (6,444)
   * - stock options
     - 469 to 561 ps, median 507
     - 605 to 681 ps, median 636
   * - ``-balance_levels``, clusters of 30
     - 444 to 543 ps, median 472
     - 591 to 668 ps, median 623
   * - gates lifted up their branch
     - 469 to 652 ps, median 521
     - 524 to 730 ps, median 579

The top has 98 clock gates, most of them on FIFO and max-abs entries of 6 to
10 registers, and the tree builder clocks each gate like a register and then
builds two or three levels below it. Gated registers therefore arrive 130 to
150 ps after the free ones, and the free ones already arrive at about 500 ps
from a root in the die's corner. Moving each gate's clock pin up its branch
(kept within 40 um of the new driver) moved the median but not the worst,
so it was dropped. The tree builder's own balancing of macros against
registers stops on a clock defined on an instance pin (``balanceMacroRegisterLatencies``
crashed on the PLL output), so it runs with ``-no_insertion_delay``.

Balancing by the flow (t1 to t3)
--------------------------------

The partitions' clock pins are taken off the tree and given a trunk of their
own from the lock gate. After the tree, delay chains of BUFx4 go in ahead of
the top's tree, ahead of each partition pin until its registers (pin arrival
plus the view's insertion of 255 and 248 ps) meet the top's mean, ahead of
every leaf net that arrives early, and ahead of the ring tree, which test_clk
drives beside the core tree in shift mode.

.. list-table::
   :header-rows: 1

   * - Mean latency (SS)
     - t1
     - t3
   * - top registers
     - 701.6 ps
     - 694.7 ps
   * - tiles
     - 929 to 933 ps
     - 693 to 697 ps
   * - dequantizer
     - 925.9 ps
     - 717.9 ps
   * - ring registers
     - 718.4 ps
     - 697.1 ps

In t1 the partitions' clock pins counted as registers in the leaf pass and got
250 ps of extra delay. The mean now sits about 100 ps over the 595 ps cap at
every level, because the top's own gated branches set it.

Repair after the tree (t3)
--------------------------

.. code-block:: text

   [INFO RSZ-0032] Inserted 6541 hold buffers.
   [WARNING FLW-0010] timing repair stopped: RSZ-0060
   worst slack max -184.3
   worst slack min -120.3
   tns max -4729.7

The worst setup path runs from the rst_n port, whose input delay counts from
the core clock's mean arrival (about 700 ps after the tree), into the ring
domain's PLL reset synchronizer under the 1,176 ps bound between core_clk
and ring_clk. The same class first showed through the lock qualifier's
output gate (-284.5 ps), which was then gated by the PLL's part of the clear
only. Hold repair reached the buffer limit with 120 ps left, on paths
launched from leaf branches that the chains left up to one buffer delay
(24 ps) early and on output ports whose minimum delay counts from the mean.
The shift-mode hold pass had run out of buffers the same way (6,600) and is
not run at the top.

Global routing then stopped in pin access on u_pll/CLK_OUT (DRT-0073). The
PLL's signal pins are single M5 tracks 24 nm from its M5 obstructions, with
M4 and M6 obstructed over the whole PLL. Moving the PLL onto the M5 track grid
did not help; with the PLL abstract open on M4 and M6 along its pin edge
(run t4), pin access passed in 161 s.

Global routing of t4 did not converge and was stopped after 27 minutes:

.. list-table::
   :header-rows: 1

   * - Congestion iterations
     - 5
     - 10
     - 15
     - 20
     - 25
   * - overflowing places
     - 10,029
     - 5,195
     - 6,036
     - 4,297
     - 11,299

Nearly all of it is horizontal, on 183 nets, led by the activation broadcast
(``column_broadcast``, ``gen_broadcast[0].u_end``) and the error writes. The
partitions take M1 to M6, which leaves the top only M7, a vertical layer, over
them, so every horizontal run between the west strip, the tiles' spine-facing
pins and the east column must fit in the 11.88 um spine beside the cells of
the broadcast and drain stages placed there. The plan's layer split does not
leave the top enough horizontal tracks.

Open
----

Insertion (about 700 ps against 595), hold after the tree, the rst_n bound
toward the ring domain and the top's routing capacity remain open, as listed
in signoff/pending. Routing over the partitions needs a horizontal layer for
the top (partitions up to M5, or M6 opened for the top's use), or a wider
spine, which the 12 um channel limit does not allow. A
shallower tree for the top needs fewer, larger gated groups in its RTL or a
tree of the project's own below the lock gate.

Second pass (t5 to t10)
-----------------------

Run t5 built trial trees on the placed top of this pass (clock tree only,
before the flow's balancing), with the latency of every register from the
PLL output at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - All registers (min / mean / max)
     - Free
     - Gated
   * - stock options (as in t3)
     - 88 / 669 / 776
     - 558 / 587 / 672
     - 88 / 707 / 776
   * - clusters of 30 within 100 um
     - 87 / 620 / 1,033
     - 451 / 491 / 815
     - 87 / 680 / 1,033
   * - and every ICGx2 as ICGx4
     - 445 / 572 / 669
     - 445 / 482 / 570
     - 88 / 613 / 669
   * - and gates moved up to two levels, within 25 um
     - 445 / 558 / 670
     - 445 / 487 / 570
     - 500 / 591 / 670

The lock gate, an ICGx2, drove the root wire with a 255 ps slew (109 ps of
delay); each gated group's ICGx2 took 74 ps more before its own subtree.
Moving gates up their branch without a limit on the reach left them on
long unbuffered wires and made the stats groups later (805 to 823 ps).
The late groups that remain are the max-abs entries and the output skid in
the statistics strip, in the die's south-east corner, 646 to 670 ps.

The partitions' pins (one net from a buffer at the lock gate, buffered by
repair_clock_nets) reached the far tiles at about 420 ps in t6, so the far
tiles' registers (pin plus 243 ps inside) set the target at 666 ps and every
top register was delayed to it (mean 690 ps). A chain of buffers for each
partition along the channels gave, at the far tiles' pins:

.. list-table::
   :header-rows: 1

   * - Chain
     - far tiles
     - near tiles
     - dequantizer
   * - BUFx12 every 50 um
     - 397 ps
     - 323 ps
     - 283 ps
   * - BUFx24 every 80 um
     - 372 ps
     - 316 ps
     - 274 ps
   * - BUFx16f every 65 um
     - 366 ps
     - 302 ps
     - 265 ps

The lock gate's output is at 151 ps and the partition root buffer's at
about 200 ps, so the 283 um from the lock gate to the far tiles' pins cost
about 170 ps. With the chains of BUFx16f, run t8's tree had the top's
registers at a mean of 575 ps before balancing, the target at 612 ps (the
far tiles), and after balancing 629 ps for the top's registers and 631 to
643 ps for the partitions'.

Hold repair then stopped the stage in t7, t8 and t9. In t7 the stream
outputs were held until the neighbours' 595 ps at every corner, which at FF
asked about 200 ps of hold (-172 ps before repair); the neighbours' tree now
scales with the corner. In t8 and t9 most of the 5,878 hold misses were on
scan inputs between chain neighbours in clock groups up to 100 ps apart
(-104 ps before repair): with the resizer's limit of 20% (6,292 buffers)
-45 ps was left, with 12% (3,776) -5.9 ps; both times the same 18 buffers
found no place in the channels (DPL-0036).
