Twelfth pass (f8)
=================

f7 (eleventh pass) left the top with hold at -13.0 ps at FF, four V1.S.2
markers among the channel maxima's ICGx8DC gates, one clock slew pin on a
leaf of 3 registers over 85 um, and the flat core clock at 509.9 to
615.5 ps at SS (skew 105.5 ps). This pass reads f7's routed clock tree
against the tree stage's estimate, finds why the ECO's hold repair misread
the distributor's paths and fixes the stale extraction behind it, tries a
larger hold margin on f7's routed top (trial e17, reverted), and runs f8
from a fresh clone of 580da75 with the maxima's gates kept at ICGx4 and
every long leaf halved.

f7's routed tree against the tree stage's estimate
--------------------------------------------------

``scripts/gate_stats.tcl`` now also reads a routed database with its
extraction (``STATS_SDC``, ``STATS_SPEF``), and ``scripts/clock_trace.tcl``
(new) prints the core clock's path to chosen register clock pins stage by
stage. Both ran in f7's folder, on its tree stage (``4_1_cts.odb``,
placement estimate with the top's clock wire figures of
``flow/wge_top/setup.tcl``) and on its final top (``6_final.odb`` with
``6_final.spef``), at SS, the mean of early and late arrival from the PLL
output. The routed figures include the ECO's edits (its driver sizing and
its leaf balance, which adds delay to early leaves only).

.. list-table:: f7, clock gates of the top: tree stage estimate -> final extraction (ps; means over the gates)
   :header-rows: 1

   * - gates
     - registers
     - gate clock pin, mean
     - registers, mean
     - registers, latest
   * - error buffers' load gates (4)
     - 1,052
     - 382.4 -> 430.4
     - 511.6 -> 575.6
     - 536.5 -> 615.5
   * - input skid and main gates (2)
     - 518
     - 416.6 -> 491.4
     - 507.2 -> 585.3
     - 514.5 -> 594.4
   * - activation load gate (1)
     - 264
     - 376.2 -> 416.6
     - 505.8 -> 558.6
     - 521.4 -> 572.3
   * - statistics FIFO entries (32)
     - 2,048
     - 432.6 -> 459.9
     - 534.4 -> 565.2
     - 548.2 -> 586.7
   * - channel maxima quarters (128)
     - 992
     - 465.2 -> 496.1
     - 517.7 -> 546.5
     - 531.0 -> 575.2
   * - statistics output skid (1)
     - 131
     - 427.4 -> 439.5
     - 544.3 -> 559.8
     - 546.7 -> 562.9
   * - statistics low lanes (2)
     - 64
     - 427.4 -> 450.4
     - 519.3 -> 544.3
     - 524.2 -> 553.4
   * - drain arbiter skids (8)
     - 336
     - 400.3 -> 417.4
     - 517.2 -> 525.4
     - 525.0 -> 542.0
   * - scale register quarters (4)
     - 260
     - 391.6 -> 390.5
     - 515.1 -> 528.3
     - 524.9 -> 539.8
   * - every top register
     - 8,335
     - 
     - 519.1 -> 550.8
     - 548.2 -> 615.5

The tree stage's estimate put every top register within 496.8 to 548.2 ps;
the final extraction reads 497.5 to 615.5 ps. The clock pins of the
distributor's gates (the strip along the west edge, fed from the east
column through the channel between the tiles) arrive 40 to 75 ps later
than estimated, those of the statistics unit 23 to 31 ps later, the drain
arbiter's and the scale register's within 17 ps. The tree's upper levels
are balanced on wires that the routing makes longer where they run to the
distributor.

Error buffer 1's latest register, stage by stage (output arrival, ps;
the net that the stage drives, its span and fanout):

.. list-table::
   :header-rows: 1

   * - stage
     - net
     - estimate
     - final
   * - lock gate
     - 122.6 um, 3
     - 100.0
     - 92.6
   * - tree root ``clkbuf_0_net322``
     - 70.2 um, 2
     - 207.7
     - 207.9
   * - ``clkbuf_2_1_0_net322``
     - 39.5 um, 2
     - 300.0
     - 321.7
   * - ``clkbuf_3_2_0_net322``
     - 155.6 um, 12
     - 347.0
     - 367.6
   * - ``clkbuf_leaf_25_net322``
     - 2.9 um, 3
     - 403.3
     - 461.0
   * - error buffer 1's load gate
     - 54.1 um, 2
     - 444.5
     - 505.1
   * - its fan-out buffer
     - 103.0 um, 7
     - 484.3
     - 545.5
   * - its leaf buffer
     - 39.4 um, 30
     - 533.2
     - 607.0
   * - register clock pin
     - 
     - 536.5
     - 615.5

The stage into ``clkbuf_leaf_25`` (the 155.6 um net of 12 loads) takes
56 ps on the estimate and 93 ps routed; for error buffer 2 the stage into
its gate's leaf buffer, on a 73.7 um net of 7 loads, 40 and 67 ps; for the
earliest registers (a maxima quarter), on a 148.3 um net of 14 loads, 98
and 112 ps. The wire capacitance of these nets, estimate against the
final extraction (OpenSTA ``report_net``): ``clknet_3_2_0_net322`` 24.4
against 35.3 fF, ``clknet_3_0_0_net322`` 9.4 against 18.5 fF,
``clknet_2_1_0_net322`` 4.7 against 8.1 fF, ``clknet_3_5_0_net322`` 24.4
against 24.4 fF. The clock wire figures of ``flow/wge_top/setup.tcl`` were
set on run c1's routed top, where they put the registers 6.6 ps early on
average; on f7 the top registers' mean is 31.7 ps later routed than
estimated, and the spread by region is up to 79 ps. This, not the leaves,
is what keeps the distributor's registers late (R14): the ECO's leaf
balance can only add delay.

Why the ECO's hold repair misread the distributor's paths
---------------------------------------------------------

f7's worst hold path (sign-off, func FF) is a scan hop from
``u_distributor/u_activation/words_q[2][19]`` QN straight into the SI pin
of ``u_distributor/gen_error[3].u_buffer/words_q[1][115]``, with no hold
buffer: the ECO's repair, with its 15 ps margin, had read it at +15 ps or
more. Its capture branch runs through error buffer 3's fan-out buffer,
which in the final layout drives 7 loads over 125.3 um (40.9 fF at FF).

Scratch sessions on f7's ECO databases listed that buffer's output net.
Before the ECO's leaf balance (``5_4_eco_clock.odb``) it was
``clknet_1_1__leaf_u_distributor/gen_error[3].u_buffer/load_clk``, with
two delay chains of the tree stage among its loads. The balance removed
both chains (90 delay buffers removed in all); each removal joins the nets
around a buffer, and the net that stayed is ``net3867``, the last net of
one chain, which then carried the fan-out buffer's 7 loads. ``net3867`` is
in the ECO's extraction (``5_4_eco_routed.spef``) as the short wire between
the chain's last buffer and one leaf buffer, with no node for its new
driver and loads, and the balance did not list it for estimating again: it
listed a chain's net only while a delay buffer still drove it. The ECO's
sessions logged the vanished nets (OpenSTA STA-1650: 2,000 warnings, the
message limit of each of two sessions, with 114 names, among them error
buffer 0's, the activation's and 12 of the drain arbiter's leaf nets, 13
of the maxima's gate nets and 29 removed delay buffers' nets).

A scratch session that reads the balanced database as the ECO's hold
repair does (the placement estimate for every net, then the extraction,
then the estimate again for the listed nets; SS, the mean of early and
late) put the capture register's clock pin at 536.3 ps and the launch
register's at 569.0 ps; the final extraction reads 575.8 and 560.1 ps.
The capture clock was read 39.5 ps early, the hold repair passed the path,
and sign-off read it at -13.0 ps at FF.

The fix (580da75, ``flow/wge_top/eco_balance.tcl``): the net that stays
where a removal joins two, and the net that a new leaf driver's registers
leave, are listed for estimating again, whatever drives them. Run again on
f7's layout (the balance alone, then the same scratch session), the
balance listed 125 nets in place of 91 and the capture register read
553.4 ps: 17.1 ps of the 39.5 ps came back. The rest is the placement
estimate's shortfall on that 125 um net, and the launch register still
reads 8.9 ps late.

So the hold miss and the late distributor registers have one cause in
common, the clock wires to the distributor being longer routed than
estimated, and one of their own, the stale extraction that the balance
left. Leads, not yet built: route and extract the nets that the leaf
balance rewires before the hold repairs; balance the tree stage on the
global router's wires instead of the placement estimate; give the upper
levels to the distributor larger drivers on the upper layers.

Trial e17: a larger functional hold margin
------------------------------------------

On a copy of f7's build, in a clone of 843572b with the ECO's functional
hold margin raised to 30 ps (the 28 ps shift that f7 showed), the ECO ran
again from f7's routed layout (12 threads, at the lowest priority). Its
functional repair started from the same reading as f7's (-35.6 ps, 599
endpoints) and stopped at its 5% buffer limit with +8.5 ps and setup
+12.9 ps on its own reading, against f7's +15.0 and +32.5 ps: the repair
spreads its buffers over every endpoint under the margin before it lifts
the worst. The trial was stopped before its routing, and the margin stays
at 15 ps (2067491, the reason in ``flow/wge_top/eco.tcl``).

The same copy showed a flow fault: a new checkout on a kept build
synthesized the tile again, because ORFS remakes its clock period file
from the constraints file, whose date a checkout renews, and that file
comes before synthesis. ``scripts/keep_stage.sh`` now renews the clock
period file with synthesis's results when synthesis is kept (1007217);
the trial then kept every stage up to the ECO, as intended.

The tree stage's change (d463c53, 2de39a8)
------------------------------------------

In ``flow/wge_top/cts_finish.tcl``:

- A clock gate that drives only registers after the takeover keeps its
  ICGx4 (branch ``maxima-icg4``): the 128 maxima quarter gates, whose
  ICGx8DC cells stood behind f7's four V1.S.2 markers, stay ICGx4; the
  input gates, which drive buffers, are still made ICGx8DC.
- A long leaf of 2 or 3 registers is halved too, down to single
  registers, so that f7's leaf of 3 registers over 85.3 um, the one clock
  slew miss, becomes three leaves.

Trial t17 at the tree stage (the tree stage of 2de39a8 alone, 4 threads,
on f5's placement, as t15 and t16): 2 gates made ICGx8DC, 9 leaves split
with 18 buffers (the 3-register leaf into three of 1), setup +53.6 ps,
hold 0.0 ps, top registers 496.8 to 548.2 ps (mean 518.0) on the estimate.
