Seventh pass (f2, f3)
=====================

Run f1 left the core clock at 467.0 to 703.0 ps from the PLL output at SS,
with 236.1 ps of skew, against 595 and 100 ps (review finding R14). This
pass changed the clock tree at both levels, the top's ECO and the scan
inputs' functional constraints, tried the top's tree stage on f1's
placement before each full run, and ran ``make -k -j2 signoff`` from a
fresh clone twice: f2 at fce71e9, stopped at the top's global route, and
f3 at 2cef3ed.

Run f2
------

f2 was one ``make -k -j2 signoff`` from a fresh clone at fce71e9. Its
partitions had their SRAM and register-file clock pins on the register
tree's leaves (74a9bba) and 23 ps of hold uncertainty at those pins in the
tree and global-route repairs. The tile passed its full sign-off with setup
+97.6 ps and hold +5.7 ps at FF (the trial without the uncertainty read
-2.9 ps at FF on three error-SRAM write-data pins) and 38.9 ps of skew over
its 2,445 register and SRAM clock pins. The dequantizer failed one item::

   slew/func/TT  65.092 ps (at most 60), u_lane1/u_accumulate/result[11]$_SDFF_PP0_/CLK; 2 of 5260 pins over

The leaf that drove that pin, ``clknet_leaf_126_clk_regs``, also drove both
clock pins of ``u_gradient1/u_regfile``. Each SRAM and register-file clock
pin now has a buffer of its own, the leaf driver's size, fed from the
leaf's input net, so it keeps the leaf's depth without loading it
(3dda85c). f2 was stopped at the top's global route, since the fixes below
changed the top's tree stage.

``signoff run --early`` on f2's placed top failed one more item with the
scan inputs cut in the functional mode::

   FAIL  constrained  18 of 19 items passed
         fail inputs: 16 inputs are cut in every mode (give an asynchronous one a set_max_delay): scan_in[0], ...

In shift mode sign-off's timer clocks no register behind the lock gate (see
below), so the scan inputs' shift paths end at unclocked registers. The
functional constraints now bound the scan inputs within one core period
like ``rst_n``, with no hold check (efa7f28), which passes the same run.
The reason for the bound and its proof (``scripts/scan_isolation.tcl``)
are as for the false path before.

Top tree stage on f1's placement
--------------------------------

Each change to the top's tree was tried on f1's placed top and its
partitions' views at 3 threads, with the partitions' mean arrivals written
by ``flow/lib/abstract.tcl`` from f1's databases. Arrivals are at SS, the
mean of early and late, with the tree stage's placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Top registers (min, mean, max)
     - Partition means
   * - baseline, fce71e9 (target at the partitions' means)
     - 508.4, 540.2, 605.8 ps
     - 544.9 to 550.8 ps
   * - lock gate on the mux, tap buffers (3dda85c)
     - 471.0, 517.5, 568.5 ps
     - 508.4 to 510.9 ps
   * - and late gates clocked from one level up
     - 471.0, 519.2, 576.6 ps
     - 510.9 to 533.5 ps
   * - lock gate on the mux, tap buffers, leaves chosen in every round (2cef3ed)
     - 502.4, 523.5, 568.5 ps
     - 532.9 to 535.3 ps

Three causes showed in these trials:

- The tree builder put two BUFx12 levels between the clock mux and the
  lock gate, for the gate, the lock qualifier's flops and a dummy load
  (55 ps at SS in f1 ahead of every sink). The gate and the flops now sit
  on the mux output, and leaf balancing delays the flops.
- A partition pin driven by the last BUFx4 of a balancing chain had 34 ps
  of slew, while its view assumes an ideal edge: with 34 ps of slew at its
  clk port, f1's tile read a mean of 221.9 ps against 211.9 ps with an
  ideal edge. Each pin now keeps its trunk buffer, and the delays go ahead
  of it.
- Leaf balancing chose its leaves once, before it added leaf drivers. A
  new driver that took a leaf's registers off a tree buffer also clocking
  gates (``clkbuf_leaf_38_net322``, 24 loads to 4) made those gates 58 ps
  earlier, and their leaves, 21 ps late when chosen, ended 47 ps early
  (``u_drain_arbiter`` skid gates and ``u_scale_register``'s
  ``part_clk[1]``). Leaves are now chosen again in every round.

Clocking the late gates from one level up, through a buffer of their own
(the third trial), was not kept: the 30 gates of the channel maxima all
chose one BUFx8 net 84 um away, which then slowed every load on it. The
channel maxima's gated leaves stay about 45 ps after the target at the tree
stage, and the tree builder's own latency balancing stops on a clock
defined on an instance pin (a trial without ``-no_insertion_delay``
crashed in TritonCTS), so those gates remain the main cause of skew at the
top (review finding C3).

Shift mode at the top
---------------------

The flat checks now clock every register in shift mode
(`flat checks in shift mode <flat_shift_clocking.rst>`_). Reading
sign-off's shift-mode sessions for the top showed that its own list marks
284 of 8,580 register clock pins of the top as clocked: the lock gate's
enable is constant 0 in test mode, and its timer then takes the gate's
output as 0 whatever SE is. The top's ECO repaired shift-mode hold with
the same blind spot, which f1's flat check found as -55.3 ps at FF on 140
endpoints. The ECO now reads the library copies of ``flow/lib/open_gate.tcl``
as the flat checks do, so its shift-mode repair sees every register.

Run f3
------

f3 was one ``make -k -j2 signoff`` from a fresh clone at 2cef3ed, started
after three earlier starts at 3dda85c, efa7f28 and 0243f73 had been
stopped in their partition stages, for the scan inputs' bound and for two
faults that tree-stage trials found (a list of macro clock buffers that
the top, with no macro of its own, left unset, and the leaf choice).
Both partitions passed their full sign-off:

.. list-table::
   :header-rows: 1

   * - Sign-off
     - wge_tile (f1, f3)
     - wge_dequant (f1, f3)
   * - setup, worst (SS)
     - +98.1, +97.8 ps
     - +63.2, +75.9 ps
   * - hold, worst (FF)
     - +4.9, +5.2 ps
     - +3.5, +4.9 ps
   * - clock skew over register and SRAM clock pins
     - 42.9, 32.4 ps
     - 47.3, 31.5 ps
   * - clock slew, worst (TT)
     - under 60 ps
     - under 60 ps, 25.5 ps in f3
   * - mean arrival at register and SRAM clock pins (own database, ideal edge, SS)
     - 211.9, 207.0 ps
     - 214.5, 208.5 ps

The top's tree stage read (SS, mean of early and late, the stage's
placement parasitics)::

   root tree removed: 3 buffers, 1 dummy loads, 13 pins onto u_clocking/core_root_clk
   clock target 510.9 ps, top registers 477.6 ps
   leaf balancing round 4: 223 leaves, farthest 12.6 ps from the target, 0 buffers added, 0 removed
   u_dequant registers 527.4 ps, u_tile0 to u_tile3 525.9 to 527.6 ps, top registers 514.6 ps

At that stage the top's registers spanned 494.4 to 578.8 ps and the
partitions' registers 507.2 to 547.6 ps. Every unit of the top lay within
494 to 524 ps except ``u_stats``, whose channel maxima reached 578.8 ps.

The flat clock latency check on f3's routed top before its ECO (the route
stage's database and the ECO's own extraction, with the partitions' final
netlists and parasitics), against f1's final top:

.. list-table::
   :header-rows: 1

   * - Flat, core clock from the PLL output
     - f1 (final)
     - f3 (routed, before the ECO)
   * - func SS: min, max, mean
     - 467.0, 703.0, 577.3 ps
     - 503.6, 632.2, 539.1 ps
   * - func SS: skew
     - 236.1 ps
     - 128.5 ps
   * - func FF: skew
     - 149.4 ps
     - 107.0 ps
   * - partitions, func SS
     - 467.0 to 602.8 ps
     - 511.4 to 564.6 ps
   * - top's registers, func SS
     - 519.1 to 703.0 ps
     - 503.6 to 632.2 ps
   * - test_clk, shift SS: min, max, skew
     - 510.9, 747.0, 236.1 ps
     - 489.6, 676.2, 186.6 ps
   * - clk_out from the PLL output, SS and FF
     - 177.3, 91.9 ps
     - 132.6, 65.0 ps

The partitions now lie within 53 ps of one another, and the misses come
from two groups of the top. The latest sinks are the channel maxima's
gated registers (``u_stats/u_maxima/gen_bank[1].gen_entry[3].maximum_q[4]``
at 632.2 ps), about 70 ps after the other top units' latest. Without them
the func skew would be about 61 ps. In shift mode ``test_clk`` reaches the
clock mux about 44 ps later than the PLL output does, and the ring node's
registers, balanced only in func mode, are the earliest (489.6 ps), so
shift mode misses by more (review findings C1, C3 and C6).

Flat timing on the same routed top before the ECO: func setup +28.8 ps at
SS and hold -3.1 ps at FF on 10 endpoints (f1: +70.1 and -4.8 ps on 19).
In shift mode hold misses by 92.6 ps at SS and 68.0 ps at FF, on scan paths
from the ring node's registers into the core tree's, which the ECO's
shift-mode repair now sees (its log: ``shift mode before the ECO: worst
hold slack -92.6 ps, 64 endpoints under 0``). Shift setup reads -733.0 ps on
the scan-input paths: the flat session took the scan ports' reference, the
registers' mean arrival pin, at a dequantizer register behind a clock gate
whose open-gate arcs it times from ``test_clk``'s falling edge, so the
budget counted from 5,000 ps late. From the rising edge the same path
(scan_in[6] to u_tile2) leaves about 4.3 ns. This is a fault of the flat
session's setup, not yet fixed.

The top's ECO stopped in its shift-mode hold repair, 50 minutes into the
run's top stages after detailed routing had finished with no violation::

   shift mode before the ECO: worst hold slack -92.6 ps, 64 endpoints under 0
   [INFO RSZ-0046] Found 2329 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 96 GRT-0232

With the library copies the shift-mode repair sees 2,329 endpoints under
its 15 ps margin (f1's ECO, which did not see the gated registers: 73), and
after its first moves the resizer legalized and rerouted incrementally on
the routed database, where the global router stops on congestion. The
repair of many endpoints on the routed top needs the global routes cleared
first, or the shift-mode repair moved ahead of routing, as the partitions
do at their clock tree stage. So f3 has no final top: ``make`` ended with
status 2, the top's GDS, its sign-off and the checks that need it did not
run, and the figures above are from the routed top before the ECO.

To see what sign-off makes of the new tree, the route stage's database of
f3 was finished by hand (ORFS ``finish`` in the run's folder, without the
ECO) and given a full ``signoff run``, outside ``make`` and without
``--record``. It is a diagnosis, not f3's result::

   SIGNOFF FAIL wge_top (not signed off): 24 passed; failed: crossings, clocks, electrical, record; open: ir, slack

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - f1 (after its ECO)
     - f3, routed, no ECO
   * - setup, worst (SS)
     - +1.7 ps
     - +36.3 ps
   * - hold, func (FF)
     - -0.4 ps, 1 endpoint
     - -3.1 ps, 10 endpoints
   * - hold, shift (SS), on the registers that sign-off clocks
     - met
     - -41.7 ps, 2 endpoints (u_clocking/u_status_sync to the lock qualifier's stop synchronizer SI)
   * - core clock port skew (limit 58.8 ps)
     - 77.9 ps
     - 38.2 ps
   * - clock skew over the top's register clock pins (sign-off's figure)
     - -
     - 128.5 ps
   * - clock slew over 60 ps at TT
     - 79 pins, 79.7 ps
     - 116 pins, 74.7 ps (the channel maxima's gated leaves)
   * - signal slew over 320 ps at SS
     - 1 pin, 343.2 ps
     - none
   * - static drop, VSS
     - 2.03%
     - 2.03% (the project's check on the same database: 1.46%, pass)
   * - cells, cell area, power
     - 37,923, 5,888 um2, 127.5 mW
     - 34,719, 5,667 um2, 127.6 mW

Two items are new. The crossing check lists the scan inputs as
asynchronous inputs into the partitions' first scan flops with no
``[[crossing]]`` entry (14 of them), since the functional constraints now
bound them like ``rst_n``; they need entries of their own in the top's
configuration, with the isolation proof as the reason. And the pending
rows for port skew and signal slew had nothing under them on this
database. The ECO would change both (its clock drivers moved the port
registers in e1 and f1), so the rows stay until a run with the ECO shows
them closed.

Not run or not checked
----------------------

- The clock plan review (doc/design_review.rst, rows C1 to C10) came after
  f3 had started, and none of its fixes is in f3.
- The retiming flops at the scan ports and the rebalanced chains (18c8309
  and after), and the scan shift and main testbenches for them, were
  committed after f3's commit and have been run only to placement, on the
  placed netlists and in ``make test``.
- Flat timing across the levels was not rerun on f2, which had no top.
