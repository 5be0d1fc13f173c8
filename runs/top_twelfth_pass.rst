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

Run f8
------

f8 was one ``make -k -j2 signoff`` from a fresh clone of 580da75, started
at 21:34 and took 238 minutes (folder ``/var/cache/wge/rel13`` on this
machine). Two earlier starts of the same kind, at 1007217 (with the 30 ps
margin) and at 2067491, were stopped within 15 minutes, once the trials
above changed the commit. The partitions passed sign-off again
(``SIGNOFF PASS wge_tile: 28 passed``, ``SIGNOFF PASS wge_dequant: 28
passed``, the same figures as f7's), and ``signoff run --release`` on each,
in folders of their own, read ``SIGNOFF PASS wge_tile: 29 passed`` and
``SIGNOFF PASS wge_dequant: 29 passed``. The top's tree stage read as t17:
2 gates made ICGx8DC, 9 leaves split with 18 buffers, 3,173 hold buffers,
setup +53.6 ps.

The ECO on the routed top, from its log (SS, the ECO's readings):

.. list-table::
   :header-rows: 1

   * - step
     - f7
     - f8
   * - top registers before the leaf balance (extraction)
     - 497.4 to 627.3 ps, mean 555.5
     - 496.4 to 632.3 ps, mean 553.0
   * - leaf balance
     - 31 added, 90 removed, 2 leaf drivers; 91 nets listed
     - 35 added, 100 removed, 2 leaf drivers; 136 nets listed
   * - top registers after it, as the balance predicts them
     - 513.0 to 608.0 ps
     - 512.1 to 625.1 ps
   * - shift-mode hold, before and after its repair
     - -90.5 to +3.5 ps, 3,525 buffers (its 10% limit)
     - -87.7 to -69.2 ps, 3,516 buffers (its 10% limit), 226 endpoints under 0
   * - functional hold before and after its repairs; setup
     - -35.6 to +15.0 ps; +32.5 ps
     - -69.0 to -13.7 ps (its 5% limit); +23.3 ps

The shift-mode repair stopped on the scan input retiming flop of
``scan_in[14]``: it read -106.8 ps there, reached -69.2 ps after 20
iterations and moved no further in 3,100 more, while it spent its buffers
on the other 6,188 endpoints. f7's repair, with the same flop at -98.2 ps,
closed it. A scratch session on both balanced databases, read as the
ECO's repairs read them, put the retiming flops' clock pins at 508.8 ps
(f7) and 513.6 ps (f8), where f7's final extraction reads 548.3 ps: the
flops' clock, too, is read early from the estimate. Why f8's repair could
not lift this flop was not found in this pass.

The project's checks on f8's final databases (flat, both levels):

.. list-table::
   :header-rows: 1

   * - check
     - f7
     - f8
   * - func SS setup / hold
     - +72.1 / -1.6 ps
     - -25.7 ps (9 endpoints) / -8.0 ps (3)
   * - func FF hold
     - -13.0 ps (21 endpoints)
     - -18.5 ps (33)
   * - shift SS / FF hold
     - -1.6 / -13.0 ps (22 endpoints, none a scan input)
     - -21.8 / -41.6 ps (65 endpoints at FF, the scan inputs into their retiming flops the worst)
   * - core clock at SS: min, max, mean, skew
     - 509.9, 615.5, 542.6, 105.5 ps
     - 507.4, 616.1, 541.9, 108.7 ps
   * - core clock skew at FF
     - 80.1 ps
     - 83.6 ps
   * - test_clk at SS: min, max, skew; skew at FF
     - 502.9, 647.7, 144.8 ps; 103.7 ps
     - 502.4, 648.3, 145.9 ps; 105.5 ps
   * - clk_out from the PLL output, SS / FF
     - 136.2 / 65.7 ps
     - 135.9 / 65.7 ps

The earliest sinks are now two of the distributor's own registers on the
tree's leaves (507.4 ps); the maxima's registers, behind ICGx4 gates again,
are no longer among them. Scan shift, four-state, scan isolation, PLL halo,
area, VDDA (0.54%) and the spread drop check (1.48%) pass, and their
planted twins fail as they must.

Sign-off's verdict on the top, with the pending list of 580da75 (f7's
rows)::

   SIGNOFF FAIL wge_top (not signed off): 24 passed; failed: drc, slack; open: ir, clocks, constrained

- drc: no marker; the V1.S.2 row fails as stale. Keeping the maxima's
  quarter gates at ICGx4 removed the four markers of f7.
- clocks: clock slew 60.022 ps at TT on one pin,
  ``gen_error_bus[2].u_middle/out_data[26]``, open under the slew row (f7
  67.8 ps); the core clock's port skew passes.
- slack: setup -25.2 ps at SS on 9 endpoints, the stream inputs
  ``op_tdata`` into ``u_distributor/u_input/out_data``, each through up to
  13 hold buffers of the tree stage's and the ECO's repairs (the input
  delay counts from a register's arrival, and the capture clock comes
  through the input gates' branch, about 75 ps later routed than the tree
  stage estimated on f7); hold in func mode -8.0, -14.2 and -18.5 ps at SS,
  TT and FF (3, 13 and 33 endpoints), the worst a scan hop into error
  buffer 1's registers; hold in shift mode -15.2 to -17.6 ps on one or two
  of the 520 endpoints that sign-off's shift mode times
  (``u_clocking/u_status_sync/q[0]`` into the lock qualifier's stop
  synchronizer).
- ir and constrained: the tool rows, unchanged (VSS 2.03%; 16 scan
  outputs unconstrained in shift mode).

So f8 closes the V1 markers and nearly the clock slew, but its ECO, now
reading the rewired clock nets as they stand, finds more hold to repair
than its buffer limits allow, and its repairs leave setup and hold worse
than f7's. f7 stays the best routed top and the base of the hand-off
(release 1.0). The pending list now names f8's rows (688270d: the V1 row
out; rows for setup and shift-mode hold in), and a sign-off run on f8's
database with it, in a folder of its own (4 threads), read::

   SIGNOFF OPEN wge_top (not signed off): 26 passed; open: ir, slack, clocks, constrained

What f8 leaves for the next pass:

- The ECO's repairs now see misses that f7's did not, and run out of
  buffers: the shift-mode repair on a scan input flop that it cannot lift,
  the functional repair after it. Find why the scan input flop cannot be
  lifted (its input path already holds 5 to 10 buffers through the port
  buffer), and repair hold before the leaf balance adds to the misses, or
  give the repairs their own budgets by mode.
- The clock wires to the distributor, 40 to 75 ps later routed than
  estimated, set both the latest registers (R14) and the hold and setup
  tension at the distributor's inputs; the tree stage needs a wire model
  for that region, or larger drivers on the upper layers there. Global
  routing's parasitics with the platform's layer figures were tried on f7's
  tree stage as that model: they put the top's registers at 535.5 to
  703.9 ps (mean 642.8), 92 ps later than the final extraction on average,
  so they need their own calibration first.
