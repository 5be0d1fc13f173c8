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
``flow/wge_top/cts_finish.tcl`` that cites them, they name this pass's
trials.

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
  the rule committed in e123640.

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
