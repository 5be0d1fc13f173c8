Eleventh pass (f7)
==================

f6 showed that taking the tree builder's levels out below the clock gates
brings the distributor's input registers about 29 ps earlier, which passed
sign-off's setup and port skew at the top, but that the gates whose nets
then run 165 to 188 um broke hold by 63.5 ps. f5, the best routed top, also
missed clock slew at TT on 23 register clock pins. This pass reads where
those slew misses sit, keeps the gate change only where the gate's net stays
short, splits the long leaves, adds the scan inputs' shift-mode repair of
branch ``scan-hold``, and runs f7 from a fresh clone of 843572b.

Where f5's clock slew misses sit
--------------------------------

A scratch session on f5's final top (its ``6_final.odb``) listed every
clock net that drives register clock pins, with its loads and the
half-perimeter of their cells' box, and matched the register pins with the
TT slew that sign-off's timing wrote (``sta.tsv`` of its func/TT session).
Worst slew at a register clock pin, by the span of its net:

.. list-table:: f5, clock nets that drive registers, TT slew at sign-off
   :header-rows: 1

   * - span (um)
     - nets
     - worst slew (ps)
   * - under 30
     - 720
     - 39.9
   * - 30 to 60
     - 48
     - 43.6
   * - 60 to 70
     - 5
     - 54.7
   * - 70 to 80
     - 4
     - 59.6
   * - 80 to 90
     - 4
     - 75.5
   * - 90 to 100
     - 2
     - 64.3
   * - 100 to 120
     - 5
     - 68.6

The 23 pins over 60 ps lie on four tree leaves of 85 to 103 um:

- the input skid's leaf, 30 registers in a column 94 um tall along the west
  edge (x 4 to 12 um), driven by a BUFx16f that the ECO's sizing grew:
  7 pins, up to 68.6 ps;
- two leaves of the error buffers, 21 and 30 registers over 98.5 and
  103.4 um: 6 and 9 pins, up to 64.3 and 63.5 ps;
- a leaf of error buffer 3 with 3 registers over 85 um and the tree
  builder's dummy load, a CKINVDCx20 inverter that only adds capacitance:
  1 pin, 75.5 ps.

The tree builder was given a 60 um cluster diameter and 30 sinks a cluster
(``CTS_ARGS``), and these leaves exceed the diameter. At the tree stage
(trial t15 below, before its split) three leaves of 85 to 99 um carry a
dummy load (CKINVDCx5p33 to x20). The ECO's driver sizing
(``flow/wge_top/eco_clock.tcl``) can only grow the driver, and its estimate
stayed at 68.1 ps.

The change (843572b)
--------------------

In ``flow/wge_top/cts_finish.tcl``, the tree stage's hook:

- Gate takeover, as e123640, but a gate takes over its one-load root buffer
  or a fan-out level only where the net that it then drives spans at most
  120 um (half-perimeter of its pins). On f6's tree stage the input gates'
  nets spanned 82 and 87 um and the error buffers' and the activation's
  load gates' nets 165 to 188 um. Under the rule the latter take over their
  root buffer only, and then drive two buffers over 42 to 55 um as ICGx4.
- Long leaves: a leaf net of registers (driven by a tree buffer, with no
  other loads but a dummy) whose pins span more than 64 um is halved along
  its longer side, and each half again until every group spans 64 um or
  less or has fewer than 4 registers. A buffer of the leaf driver's size on
  the same input net takes each further group, and each buffer goes to its
  group's centre. Such a leaf loses its dummy load. The leaf balancing that
  follows in the same hook times each group as a leaf of its own.
- Scan inputs (fc3e118, from branch ``scan-hold``): the ECO's shift-mode
  hold repair counts their minimum delay 25 ps earlier than the constraints
  do, for the flat check's reference register (tenth pass).

Trial t15 at the tree stage
---------------------------

As in the tenth pass: ORFS ``do-4_1_cts`` alone, 4 threads, in a scratch
clone on f5's placement and partitions, read by ``scripts/gate_stats.tcl``
(placement estimate, SS, register clock pins of the core clock). Four
versions ran in turn; the last is 843572b's hook. Nine leaves were split
with 16 buffers added: the three over 64 um without a dummy load, and five
with one, among them a leaf of 3 registers over 85 um that keeps its
registers together and loses its dummy load only.

.. list-table:: tree stage, SS, placement estimate (ps): min, mean, max
   :header-rows: 1

   * - group
     - t10 (as f5)
     - t15
   * - all top registers (8,335)
     - 497.1, 523.1, 553.0
     - 496.8, 519.1, 548.2
   * - input skid (259)
     - 531.7, 535.5, 553.0
     - 499.7, 508.8, 514.5
   * - input main (259)
     - 531.6, 534.9, 539.2
     - 502.1, 505.5, 509.8
   * - error buffer 3 load gate (263)
     - 513.7, 518.8, 534.4
     - 498.9, 503.8, 526.0
   * - statistics lane 1, entry 1 (64)
     - 542.4, 544.9, 548.2
     - 542.4, 544.9, 548.2
   * - statistics output skid (131)
     - 540.8, 544.1, 546.5
     - 541.0, 544.3, 546.7
   * - a maxima quarter (8)
     - 516.5, 517.3, 518.0
     - 504.9, 505.8, 506.5
   * - hold buffers at the stage
     - 3,487
     - 3,324

The stage's setup slack read +39.0 ps and its hold 0.0 ps. The latest sinks
at the tree stage are now the statistics unit's lane-1 entry registers,
which the change does not touch (in f5 they were within the cap once
routed). Routed delays are not measured in a trial; f7 is their first
reading.
