Tenth pass (f6)
===============

f5 left the top's latest clock sinks in the distributor, below its clock
gates: 767 top registers over the 595 ps cap at SS (flat check), up to
622.8 ps on the input skid register, and the same registers set the port
skew (67.7 ps against sign-off's 58.8 ps) and the one setup miss
(op_tdata[167], -2.6 ps). This pass looked at how the tree stage builds a
gate's own levels, changed that, and ran f6 from a fresh clone.

Trials at the tree stage (t10 to t14)
-------------------------------------

The names t10 to t12 were given before, to early runs of the top listed in
the run table with other records; here, and in the comment of
``flow/wge_top/cts_finish.tcl`` at e123640 that cites them, they name this
pass's trials.

Each trial ran the top's tree stage alone (ORFS ``do-4_1_cts``, 3 threads)
in a scratch clone of ba0d4f6 on f5's placement (``3_place.odb``) and
partitions, with the clock tree stage's hook wrapped: the change under trial,
then ``flow/wge_top/cts_finish.tcl`` as committed. Figures are the
placement estimate at SS, by ``scripts/gate_stats.tcl`` on each trial's
``4_1_cts.odb`` (register clock pins of the core clock; the gate lines count
only the register clock pins below the gate).

- t10: the stage as committed (ba0d4f6). Its figures equal f5's tree stage
  (top registers 497.1 to 553.0 ps, mean 523.1).
- t11: ``-no_insertion_delay`` taken out of ``CTS_ARGS``, so that the tree
  builder counts the levels below a gate when it places the gate. The tree
  builder stopped with signal 11 in its latency balancing
  (``cts::LatencyBalancer::balanceLatencies``, in ``odb::dbBTerm::getBBox``),
  before any tree was written, and again with the forwarded clock's
  generated clock deleted ahead of it. The core clock is defined on the PLL's
  output pin, not on a port, and the balancer takes its root for a port.
  The lead is closed: this OpenROAD cannot build the top's tree with the
  option.
- t12: every root buffer below a gate that has one load taken out (182), so
  that the gate drives the fan-out level itself, the gates kept at ICGx4.
- t13: as t12, and where the gate then drove at most three tree buffers
  with 16 loads or fewer between them, those buffers taken out too (270),
  and every gate that lost a buffer made an ICGx8DC (172).
- t14: as t13, but a root buffer that drives more than three loads stays,
  and only the gates that drive a flattened level are made ICGx8DC (135
  root buffers and 270 fan-out buffers taken out, 135 gates sized). This is
  the rule committed in e123640 (reverted after f6, see below).

The tree builder builds the same three levels below a gate whatever the
gate clocks: the maxima's quarter gates, 8 registers each, had a root buffer
with one load and two fan-out buffers above their registers.

.. list-table:: tree stage, SS, placement estimate (ps): min, mean, max
   :header-rows: 1

   * - trial
     - all top registers
     - input skid (259 registers)
     - input main (259)
     - error buffer 3 load gate (263)
     - statistics lane 1, entry 1 (64)
     - statistics output skid (131)
     - a maxima quarter (8)
     - hold buffers
   * - t10
     - 497.1, 523.1, 553.0
     - 531.7, 535.5, 553.0
     - 531.6, 534.9, 539.2
     - 513.7, 518.8, 534.4
     - 542.4, 544.9, 548.2
     - 540.8, 544.1, 546.5
     - 517.2, 517.4, 517.6
     - 3,487
   * - t12
     - 496.2, 518.8, 549.0
     - 521.4, 525.1, 542.6
     - 521.0, 524.4, 528.7
     - 496.6, 502.4, 518.7
     - 543.3, 545.8, 549.0
     - 540.7, 544.0, 546.4
     - 500.4, 500.6, 500.7
     - 3,431
   * - t13
     - 498.0, 517.8, 548.3
     - 502.7, 506.7, 523.5
     - 502.1, 505.6, 509.6
     - 504.2, 513.9, 529.1
     - 542.6, 545.1, 548.3
     - 522.7, 526.0, 528.4
     - 501.1, 501.5, 501.9
     - 3,831
   * - t14
     - 497.2, 519.2, 548.2
     - 502.7, 506.7, 523.5
     - 502.1, 505.6, 509.6
     - 504.2, 513.9, 529.1
     - 542.4, 544.9, 548.2
     - 541.0, 544.3, 546.7
     - 501.1, 501.5, 501.9
     - 3,300

What the trials show:

- Below the input gates, the two buffer levels that t13 and t14 take out
  were 29 ps of the input registers' arrival (mean 535.5 to 506.7 ps). The
  balance that follows (``cts_finish.tcl``) only delays early leaves, so a
  late gated leaf kept its lateness to the end of the stage; after the
  change the error buffers' leaves are early and get delay chains.
- The ICGx8DC is slower than the ICGx4 at its clock pin (its input
  capacitance): the 16 lane-1 entry gates on one leaf net moved from 440.1
  to 458.6 ps at their clock pins in t13, and their registers gained
  nothing from losing the root buffer (t12: 545.8 against 544.9 ps). t14
  leaves those gates and the output skid gate (root buffer with 8 loads)
  as built. In t13 the output skid's registers, 3 levels below an ICGx8DC
  with 8 buffers, came 18 ps earlier; that case is not separated from the
  lane gates by the rule and stays a lead.
- The latest sinks of t14 are the statistics unit's lane-1 entry
  registers, 548.2 ps; in f5 these were within the cap when routed, and the
  767 sinks over it were all in the distributor.
- The stage's own setup slack went from +49.2 to +38.9 ps; hold ended at
  0.0 ps in both.

Not measured in a trial: the routed delays. The gates that now drive their
leaf buffers directly have nets of 82 to 188 um (half perimeter; input
gates 82 and 87 um, the error buffers' and activation's load gates 165 to
188 um). On f4's routed top, the arrival at the end of a branch net of
158 um read 59 ps later than the estimate, 28 ps of it on that net (ninth
pass). f6 is the first routed reading.

f5's shift-mode hold at the scan inputs, traced
-----------------------------------------------

The flat check read -7.0 ps of hold at FF in shift mode on ``scan_in[2]``
into its falling-edge retiming flop, where the ECO's own session had
repaired the same path to +15 ps and sign-off's top passed it. A scratch
flat session on f5's final databases (``scripts/flat_session.tcl`` at FF in
shift mode, then ``report_checks -path_delay min -from scan_in[2]``) shows
the cause:

- The constraints count the scan inputs' minimum delay from the register at
  test_clk's mean arrival. Across both levels that register is a
  partition's: ``u_tile2/activation_write_data[30]``, whose early falling
  edge comes at 331.0 ps. The top's sessions take a register of their own,
  about 20 ps later.
- The retiming flop's clock comes late, 384.6 ps: its leaf hangs on the
  long branch to the port edge (``wire3256``, 101.3 ps of slew at its
  input, 57.2 ps for the stage, then 61.0 ps through ``clkbuf_leaf_99``).
- The data path holds six BUFx2 (four of them hold buffers) and arrives
  at 399.6 ps against a required 406.6 ps (8 ps uncertainty, 14 ps hold
  time); no clock reconvergence credit applies to a path from a port.

Branch ``scan-hold`` (fc3e118, not merged, not run) has the ECO's
shift-mode repair count the scan inputs' minimum delay 25 ps earlier than
the constraints do, while sign-off and the checks read the constraints as
they are. The retiming flops could instead take an early leaf of their own
(their setup has half a test_clk period); neither is in f6.

Run f6
------

f6 was one ``make -k -j2 signoff`` from a fresh clone of e123640 (the
rule of t14 in ``flow/wge_top/cts_finish.tcl``), started at 09:59 and took
269 minutes (folder ``/var/cache/wge/rel11`` on this machine, not kept). The
partitions came out equal to f4's and f5's (the tile's final netlist and
clock summaries compared byte for byte) and passed sign-off again:
``SIGNOFF PASS wge_tile: 28 passed`` and ``SIGNOFF PASS wge_dequant: 28
passed``. The top's tree stage equalled t14 (``scripts/gate_stats.tcl``
on its ``4_1_cts.odb``, same figures line for line).

The ECO on the routed top, from its log (SS, the ECO's readings):

.. list-table::
   :header-rows: 1

   * - step
     - f5
     - f6
   * - top registers before the leaf balance (extraction)
     - 495.4 to 618.6 ps, mean 554.1
     - 496.8 to 635.5 ps, mean 554.8
   * - leaf balance
     - 59 delay buffers added, 47 removed
     - 42 added, 112 removed
   * - top registers after it, as the balance predicts them
     - 513.7 to 618.6 ps
     - 513.1 to 599.5 ps
   * - clock slew at TT, pins over 55 ps (first and last round)
     - 42, 40 (73.1, 68.1 ps)
     - 24, 17 (68.7, 64.0 ps)
   * - shift-mode hold, before and after its repair
     - -63.5 to +15.0 ps, 1,542 buffers
     - -87.3 to +15.0 ps, 2,529 buffers
   * - functional hold before and after its repair; setup
     - -54.1 to +14.1 ps; +30.8 ps
     - -47.3 to +15.0 ps; +18.4 ps

The project's checks on f6's final databases (flat, both levels):

.. list-table::
   :header-rows: 1

   * - check
     - f5
     - f6
   * - func SS setup / hold
     - +0.7 / +9.5 ps
     - +49.9 / -63.5 ps (41 endpoints)
   * - func FF hold
     - +0.5 ps
     - -48.5 ps (101 endpoints)
   * - shift FF hold
     - -7.0 ps (7 scan inputs)
     - -48.5 ps (101 endpoints)
   * - core clock at SS: min, max, mean, skew
     - 515.4, 622.8, 545.4, 107.4 ps
     - 509.4, 614.2, 544.6, 104.8 ps
   * - core clock skew at FF
     - 95.4 ps
     - 86.5 ps
   * - test_clk at SS: min, max, skew
     - 527.2, 655.0, 127.8 ps
     - 501.5, 645.1, 143.6 ps
   * - test_clk skew at FF
     - 105.3 ps
     - 111.7 ps

Scan shift, four-state, scan isolation, PLL halo, area, VDDA (0.54%) and
the spread drop check (1.48%) pass as in f5.

Sign-off's verdict on the top::

   SIGNOFF FAIL wge_top (not signed off): 24 passed; failed: drc, slack, clocks; open: ir, constrained

- slack: hold at SS, TT and FF in func mode (41, 47 and 101 of 18,127
  endpoints, worst -63.5, -54.3 and -48.5 ps); setup passes (+48.1 ps at
  SS, f5 -2.6 ps), so the pending row for the setup miss fails as stale;
- clocks: the core clock's port skew passes (f5 67.7 ps), so its pending
  row fails as stale; clock slew at TT 67.4 ps on 20 pins (f5 75.5 ps on
  23), now worst on ``u_distributor/u_input/skid_q[248]``;
- drc: two V1.S.2 markers (corner-to-corner spacing of two V1 cuts) at
  (311.75, 27.17) and (326.54, 55.79) in the top, which f5 did not have;
- ir and constrained: the tool rows, as in f5 (VSS 2.03%; 16 scan outputs
  unconstrained in shift mode).

``runs/signoff.csv`` keeps f5's figures, since f5 stays the hand-off's
base; f6's sign-off wrote its own copy in its clone.

Sign-off's top reads the same hold miss: at SS, -63.5 ps from
``u_distributor/err_wr_data[38]`` into the SI pin of
``u_distributor/gen_error[3].u_buffer/words_q[0][70]``. The capture clock,
stage by stage (late arrival)::

   clkbuf_3_0_0_net322/Y                        378.5 ps
   clkbuf_leaf_24_net322/Y                      458.6 ps
   gen_error[3].u_buffer/u_load_gate/u_icg/GCLK  506.9 ps  ICGx8DC, 12 loads, 43.2 fF, slew 91.2 ps
   clkbuf_leaf_8_.../load_clk/Y                 612.0 ps  105.1 ps for this stage
   leaf_driver_1893916/Y                        647.8 ps
   words_q[0][70]/CLK                           649.0 ps

The gate's flattened net (12 leaf buffers over about 175 um, half
perimeter) drives its leaves with 91 ps of slew, and the first leaf buffer
then takes 105 ps. The ECO's functional repair ended at +15.0 ps on every
endpoint in its own reading, so it read this capture clock well earlier
than the final extraction does. Its latest sinks are this gate's
(614.2 ps) and error buffer 1's (602.4 ps). The input skid and main
registers, which set f5's port skew and setup miss, are no longer among
the latest.

So the change brought the latest sinks 8.6 ps earlier and the skew under
the cap at FF, but the flattened nets of the widely spread gates broke hold
by 63.5 ps, which the ECO could not see. It is left out of main (reverted in
52e30e2, kept on branch ``gate-collapse``), and f5 stays the best routed top
and the base of the hand-off. Leads from it:

- flatten a gate's levels only where its leaves lie close together (the
  input gates' nets, 82 and 87 um, did not show the effect), or give the
  flattened nets a wider rule;
- have the ECO route and extract the clock nets that it touches or that
  lie under moved cells before it repairs hold, instead of estimating them
  from placement;
- the test_clk entry and the scan inputs' reference (above) are unchanged.
