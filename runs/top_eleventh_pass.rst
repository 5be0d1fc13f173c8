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

Run f7
------

f7 was one ``make -k -j2 signoff`` from a fresh clone of 843572b, started
at 15:33 and took 241 minutes (folder ``/var/cache/wge/rel12`` on this
machine). It is the release 1.0 run. The partitions passed sign-off again
(``SIGNOFF PASS wge_tile: 28 passed``, ``SIGNOFF PASS wge_dequant: 28
passed``, the same figures as f5's), and ``signoff run --release`` on each
of them, in folders of their own, read ``SIGNOFF PASS wge_tile: 29 passed``
and ``SIGNOFF PASS wge_dequant: 29 passed``. The top's tree stage log read
the same counts and figures as t15's last version (135 root and 260 fan-out
buffers taken over, 130 gates made ICGx8DC, 9 leaves split with 16 buffers,
3,324 hold buffers, setup +39.0 ps).

The ECO on the routed top, from its log (SS, the ECO's readings):

.. list-table::
   :header-rows: 1

   * - step
     - f5
     - f7
   * - top registers before the leaf balance (extraction)
     - 495.4 to 618.6 ps, mean 554.1
     - 497.4 to 627.3 ps, mean 555.5
   * - leaf balance
     - 59 delay buffers added, 47 removed
     - 31 added, 90 removed, 2 leaf drivers
   * - top registers after it, as the balance predicts them
     - 513.7 to 618.6 ps
     - 513.0 to 608.0 ps
   * - clock slew at TT, pins over 55 ps (first and last round)
     - 42, 40 (73.1, 68.1 ps)
     - 10, 0 (56.9, 54.6 ps)
   * - shift-mode hold, before and after its repair
     - -63.5 to +15.0 ps, 1,542 buffers
     - -90.5 to +3.5 ps, 3,525 buffers (stopped at its 10% limit)
   * - functional hold before and after its repair; setup
     - -54.1 to +14.1 ps; +30.8 ps
     - -35.6 to +15.0 ps; +32.5 ps

The project's checks on f7's final databases (flat, both levels):

.. list-table::
   :header-rows: 1

   * - check
     - f5
     - f7
   * - func SS setup / hold
     - +0.7 / +9.5 ps
     - +72.1 / -1.6 ps (1 endpoint)
   * - func FF hold
     - +0.5 ps
     - -13.0 ps (21 endpoints)
   * - shift FF hold
     - -7.0 ps (7 scan inputs)
     - -13.0 ps (22 endpoints, none a scan input)
   * - core clock at SS: min, max, mean, skew
     - 515.4, 622.8, 545.4, 107.4 ps
     - 509.9, 615.5, 542.6, 105.5 ps
   * - core clock skew at FF
     - 95.4 ps
     - 80.1 ps (within)
   * - test_clk at SS: min, max, skew
     - 527.2, 655.0, 127.8 ps
     - 502.9, 647.7, 144.8 ps
   * - test_clk skew at FF
     - 105.3 ps
     - 103.7 ps
   * - clk_out from the PLL output, SS / FF
     - 136.3 / 65.8 ps
     - 136.2 / 65.7 ps

Scan shift, four-state, scan isolation, PLL halo, area, VDDA (0.54%) and
the spread drop check (1.48%) pass, and their planted twins fail as they
must, as in f5.

Sign-off's verdict on the top, with the pending list of 843572b (f5's
rows)::

   SIGNOFF FAIL wge_top (not signed off): 24 passed; failed: drc, slack, clocks; open: ir, constrained

- slack: setup passes (+60.2 ps at SS; f5 -2.6 ps), so f5's row for its
  setup miss fails as stale; hold misses in func mode at SS, TT and FF (1,
  1 and 21 of 18,127 endpoints, worst -1.6, -8.7 and -13.0 ps);
- clocks: the core clock's port skew passes at every corner (f5 67.7 ps
  at SS), so its row fails as stale; clock slew at TT 67.8 ps on one pin
  (f5 75.5 ps on 23), ``u_distributor/gen_error[3].u_buffer/words_q[0][100]``;
- drc: four V1.S.2 markers (corner-to-corner spacing of two V1 cuts) at
  (311.75, 27.17), (311.75, 28.99), (326.54, 55.79) and one more;
- ir and constrained: the tool rows, as in f5 (VSS 2.03%; 16 scan outputs
  unconstrained in shift mode); both were tried again on f5's database
  with this sign-off version (1.6d) first, in a folder of their own, and
  read the same.

The causes, read from sign-off's reports and the final database:

- Hold: the worst path is a scan hop, ``u_distributor/u_activation/
  words_q[2][19]`` QN straight into the SI pin of
  ``u_distributor/gen_error[3].u_buffer/words_q[1][115]``, launched at
  308.6 ps and captured at 367.2 ps at FF (sign-off's hold.rpt). The
  capture branch runs through error buffer 3's load gate and its fan-out
  buffer, which drives 7 loads (40.9 fF): four leaves, the two buffers of
  the tree stage's leaf split (``clkbuf_split_10``, ``_11``) and a dummy
  load; its leaf takes 46.7 ps. The other misses are chain hops into the
  same buffer's and the activation buffer's registers and the input skid's
  valid flag into two output registers. The ECO's functional repair read
  +15.0 ps on every endpoint before it routed every signal net again, with
  the leaf balance's 91 nets estimated from placement; the final
  extraction reads up to 28 ps less. This is the ECO weakness listed in
  the README, now seen as a hold miss.
- V1 spacing: each marker lies among the channel maxima's quarter gates
  (``u_stats/u_maxima/.../u_gate/u_icg``), which the tree stage makes
  ICGx8DC where they drive their 8 registers directly, packed side by side
  at (309 to 326, 27 to 56) um. f6, which sized the same gates, had two
  markers at the same places; f5 had no ICGx8DC and no marker.
- Clock slew: the pin is on the leaf of 3 registers over 85 um that the
  tree stage leaves whole (a group under 4 registers is not halved); it
  lost its dummy load. The ECO's sizing read the routed top at 56.9 ps
  before its routing.

With the pending list updated from these figures (6194398, f145e8c: the
stale rows removed; rows for hold, clock slew and the V1 markers), a
sign-off run on the same database, in a folder of its own (4 threads),
read::

   SIGNOFF OPEN wge_top (not signed off): 25 passed; open: ir, drc, slack, clocks, constrained

So f7 passes the top's setup and port skew, leaves one clock slew pin,
lowers the flat skew (105.5 ps at SS, 80.1 ps at FF), and closes the scan inputs'
shift-mode hold (no scan input among the misses); it breaks hold inside
the distributor and the V1 spacing rule. It is the best routed top, and
the hand-off's base. Leads from it:

- keep the maxima's quarter gates (8 registers, nets of 17 to 41 um) at
  ICGx4, which removes the cells behind the V1 markers;
- have the ECO route and extract the clock nets that it touches before it
  repairs hold, or repair hold once more on the final extraction with
  incremental routing of the changed nets only (two earlier trials of that
  routing on the tile left markers; it has not been tried at the top);
- halve a long leaf of 2 or 3 registers too;
- error buffer 1's gate sits on a branch about 28 ps later than the other
  error buffers' gates at the tree stage (403.7 against 374.7 to 376.3 ps)
  and sets the latest sinks (615.5 ps).

Trial t16 (branch ``maxima-icg4``, a801bb4): the tree stage as 843572b,
but a gate that drives only registers after the takeover keeps its ICGx4.
Run as t15 (4 threads, f5's placement): 2 gates made ICGx8DC (the input
gates) in place of 130, the maxima quarter registers at 520.9 to 522.5 ps
(t15: 504.9 to 506.5 ps for the same quarter), all top registers 496.8 to
548.2 ps, mean 517.9, 3,169 hold buffers, setup +53.6 ps. Not routed.
