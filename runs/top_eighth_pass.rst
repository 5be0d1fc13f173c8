Eighth pass (f4)
===============

Run f3 left both partitions at SIGNOFF PASS and no final top: the top's ECO
stopped in its shift-mode hold repair with GRT-0232. This pass fixed the
ECO, split the channel maxima's clock gates, and ran f4, one
``make -k -j2 signoff`` from a fresh clone. Before it, the ECO was tried on
f3's routed top; during it, the shift-mode clock entry was tried at the tree
stage on f4's placed top.

ECO on the routed top
---------------------

f3's ECO log::

   shift mode before the ECO: worst hold slack -92.6 ps, 64 endpoints under 0
   [INFO RSZ-0046] Found 2329 endpoints with hold violations.
   ...
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The resizer of this OpenROAD legalizes its changes (the two ``DPL-0005``
reports before the error) and routes them globally inside the routed
layout, where the router finds no room. Setting the parasitics source to
placement alone (``est::set_parasitics_src placement``) did not change
that: the same error came at the same point in a trial on f3's routed top.
With every signal net's wires and guides removed before the repair (the ECO
routes every signal net again afterwards anyway), the trial ran both
repairs to their end in about 5 minutes: shift mode -92.6 to +15.0 ps with
1,023 buffers, functional mode +1.5 to +15.0 ps with 137, setup +8.1 ps on
the estimate, and 2,479 cells new, grown or moved (2502127).

The shift-mode repair read the shift constraints with the port delays
counted from the clock's source, so every port was cut from it, and the
scan inputs' falling-edge retiming flops (added after f3) were never timed
against their budget. Read as sign-off reads them, the delays count from
the register at ``test_clk``'s mean arrival (``-reference_pin``), and
OpenSTA stops once such constraints' clocks are deleted::

   trial: func clocks deleted
   terminate called after throwing an instance of 'std::runtime_error'
   Signal 6 received

``unset_input_delay`` on every port first did not help. The shift-mode
repair therefore has a session of its own (``flow/wge_top/eco_shift.tcl``,
started by ``eco.tcl``), which writes its database and the list of cells
before the ECO; the functional session starts from them, estimates every
net of the shift repair's cells again (the extraction still describes them,
``STA-1651``), repairs hold, then slew with a margin, then hold once more
(the slew repair's 27 buffers had left +0.6 ps). A net estimated alone
before a full placement estimate crashed in
``est::EstimateParasitics::computeAverageCutResistance``, so the session
estimates every net first and then reads the extraction over it. On f3's
routed top (2e68faa): shift mode 65 endpoints under 0 (one more than
before, a scan port), -92.6 to +15.0 ps; functional mode +1.5 to +15.0 ps;
2,489 cells new, grown or moved, legalized.

Channel maxima
--------------

Each of the 32 maxima entries had one clock gate for its 31 registers, and
the registers lie bit-sliced beside the bank data, so one entry spanned
about 55 x 120 um in f3. Its gate drove a BUFx12 and four BUFx8 leaves,
whose wire set the clock slew (f3's diagnosis: 116 pins over 60 ps at TT;
the ECO's driver sizing left 67.3 ps, since the leaves were already at
BUFx16f), and they were the latest top sinks. Each entry now has a gate for
each quarter of its bits, on the same enable (188b14d; 183 clock gates in
the top's netlist, none merged by synthesis).

Partitions and their sign-off
-----------------------------

f4 started at 188b14d in a fresh clone. Its clone was moved twice while it
ran, each time to a commit that changes only files that no finished stage
had read, and ``make`` keeps a stage whose inputs' content is unchanged:

- before the top's ECO, to 560d44e (the two-session ECO, the partitions'
  bench file lists and the bench, below);
- after the ECO stopped (below), to 29cc986 on branch ``f4``: 560d44e with
  the ECO's buffer-limit change cherry-picked from b3950f5, since main had
  by then the top's placement change of dda049b, which would have started
  the top again. ``make -k -j2 signoff`` was run again in the same folder;
  it kept every stage up to the top's route and ran the ECO, the finish,
  the sign-offs and the checks.

f4's figures are therefore those of 29cc986. A fresh clone at that commit
reruns the same stages with the same inputs at the same thread counts.

The partitions' first sign-off failed bench, coverage, mutants, gatesim,
power and ir on::

   %Error-MODMISSING: rtl/top/wge_scan_ports.sv:16:5: Cannot find file containing module: 'DFFLQNx1_ASAP7_75t_R'

The partitions' benches run the whole engine, and their file lists lacked
the scan ports module, which sign-off then found by search path without the
kit cells that it instantiates (47aeb0c). The next sign-off of the tile
failed one item::

   fail final/test=smoke: ... Assertion failed in wge_tb.dut.u_drain_arbiter.gen_skid[2].u_skid: push into a full fifo

The smoke test's scan-port phase released ``rst_n`` while it shifted, and
the top's RTL, which has no chains, then ran on the tile's shifted state.
The phase now holds ``rst_n`` (560d44e); ``--only bench,gatesim`` on f4's
tile passed 15 of 15 and 24 of 24. Sign-off of both partitions at 560d44e,
run in f4's folder with ``--record``::

   SIGNOFF PASS wge_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wge_dequant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off, f4
     - wge_tile
     - wge_dequant
   * - setup, worst (SS)
     - +99.9 ps
     - +67.0 ps (output), +82.6 ps (register)
   * - hold, worst (FF)
     - +6.0 ps
     - +4.0 ps
   * - clock slew, worst (TT)
     - 24.4 ps
     - 30.5 ps
   * - port skew (SS)
     - 13.2 ps
     - 11.7 ps
   * - cells at synthesis, cell area
     - 25,561, 3,531.3 um2
     - 31,458, 4,885.0 um2

Top, tree stage
---------------

Arrivals at SS, the mean of early and late, placement parasitics, on f4's
tree stage database, by ``scripts/tree_stats.tcl`` (each register clock
pin, and each partition's tap arrival plus its abstract's ``.clock``
summary):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - f3 scripts on f1's placement (2cef3ed)
     - f4
   * - top registers: min, mean, max
     - 502, 524, 569 ps
     - 496.5, 520.6, 548.7 ps
   * - channel maxima and statistics (u_stats)
     - up to 569 ps
     - 502.1 to 548.7 ps
   * - partitions: mean (range)
     - 533 to 535 ps
     - 526.7 to 532.2 ps (509.7 to 549.1 ps)
   * - ring registers (mean)
     - -
     - 540.5 ps

At the tree stage every sink lies within 496.5 to 549.1 ps, a spread of
52.6 ps.

The global route stage's hold repair found far more than the tree stage
had left, and stopped at its buffer limit::

   [INFO RSZ-0046] Found 5667 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -73.712 | -15981.688 | u_stats/final_value_q[51]$_DFF_P_/D
       final |       0 |    4254 |            0 |    +0.8% | -61.906 | -2373.861 | u_stats/final_value_q[51]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

A timing session on the stage's database with its global routes rebuilt
shows why: the capture register's clock arrives at 701.0 ps, through the
top register tree's six levels and a leaf buffer of 125.8 ps
(``clkbuf_leaf_82_net322``, 26.7 fF), against the launch from the
dequantizer's output at 629.8 ps; -42.2 ps in that reading. The tree stage
estimates the clock wires on M5, and global routing puts them elsewhere,
so some of the top's leaves come out about 150 ps later than balanced
(review finding C2).

Shift-mode clock entry (tried on f4's placement)
------------------------------------------------

On f4's tree the core clock mux output's arrival moves 64.5 ps between the
modes (``test_clk`` in shift mode, the PLL output in func mode) and the
ring mux's 31.8 ps, probed with ``test_clk`` made a clock of the session.
The port buffer that ``buffer_ports`` gives ``test_clk`` sits beside the
muxes, 41 um from the pin, so the port's driver drives that wire. Probed on
the same database:

.. list-table::
   :header-rows: 1

   * - test_clk's port buffer
     - core mux, shift minus func
   * - BUFx2 beside the muxes (f4)
     - 64.5 ps
   * - none
     - 49.4 ps
   * - at the pin: BUFx2, BUFx4, BUFx6f, BUFx12f, BUFx16f
     - 59.1, 52.0, 39.4, 40.0, 41.9 ps

The top's placement now puts a BUFx6f at the pin (review finding C1), and
the tree stage delays the ring mux's ``test_clk`` leg by the ring's
shortfall (C6). A tree-stage trial with both on f4's placement (3 threads):
core mux +39.2 ps, ring mux from +6.5 to +31.6 ps, func figures unchanged
(top registers 493.3 to 549.0 ps, partition means 526.6 to 531.6 ps). These
are committed after f4 (155be1a, dda049b) and have not run in full.

Top, ECO
--------

At 560d44e the shift-mode session timed the scan inputs against their
budget for the first time, and stopped at its buffer limit::

   shift mode before the ECO: ...
        2770 |       0 |    1102 |            0 |    +0.4% | -96.820 | -1106.489 | u_scan_ports/gen_bit[8].u_in_flop/D
       final |       0 |    1245 |            0 |    +0.4% | -33.189 | -360.563 | u_scan_ports/gen_bit[15].u_in_flop/D
   [ERROR RSZ-0060] Max buffer count reached.
   Error: eco.tcl, 20 child process exited abnormally

A repair at its limit now warns and leaves its misses to sign-off, and the
shift-mode repair may use 5% of the cells (b3950f5). At 29cc986::

   shift mode before the ECO: worst hold slack -139.2 ps, 140 endpoints under 0
   shift mode after its repair: worst hold slack 15.0 ps, 0 endpoints under 0
   ECO: 5835 nets of the shift-mode repair's cells estimated from placement
   functional mode before its repair: worst hold slack -1.1 ps, 18 endpoints under 0
   functional mode after its repair: worst hold slack 15.0 ps, 0 endpoints under 0
   functional mode after the last hold repair: worst setup slack 35.9 ps, worst hold slack 15.0 ps
   ECO: 3494 cells new, grown or moved, 0 removed, on 6705 nets

The routing that followed ended clean, and the finish wrote the top's GDS.

Top, sign-off and checks
------------------------

The top's sign-off in f4's own run (``make``, ``signoff run --record``)::

   SIGNOFF FAIL wge_top (not signed off): 24 passed; failed: slack, clocks, electrical, constrained; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - f3, routed, no ECO (diagnosis)
     - f4
   * - setup, worst (SS)
     - +36.3 ps
     - +50.8 ps
   * - hold, func (FF)
     - -3.1 ps, 10 endpoints
     - +2.7 ps
   * - hold, shift (FF)
     - -41.7 ps at SS
     - +14.0 ps (+38.2 ps at SS)
   * - port skew, core clock (SS)
     - 38.2 ps
     - 40.1 ps (limit 58.8)
   * - clock slew (TT)
     - 74.7 ps, 116 pins
     - 66.1 ps, 4 of 8,606 pins (``gen_error_bus[3].u_end``)
   * - signal slew (SS)
     - none over
     - 328.1 ps on 11 scan enable pins of ``u_stats/u_output``
   * - crossings
     - 14 unlisted (scan inputs)
     - pass (16 items)
   * - drop on VSS, sign-off / the project's check
     - 2.03% / 1.46%
     - 2.03% / 1.48%
   * - cells at synthesis, cell area
     - 23,196, 5,666.5 um2
     - 23,482, 5,997.3 um2

What failed::

   fail pending/hold/*: nothing fails under the pending row wge_top:slack:hold/*: remove the row
   fail pending/port_skew/*: nothing fails under the pending row wge_top:clocks:port_skew/*: remove the row
   fail slew/func/TT: 66.065 ps (at most 60), gen_error_bus[3].u_end/out_data[35]$_DFF_P_/CLK; 4 of 8606 pins over
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   fail slew/func/SS: 11 pins over; worst u_stats/u_output/skid_q[129]$_DFF_P_/SE 0.3281 ns (at most 0.32)
   fail endpoints/shift: 16 endpoints are unconstrained: scan_out[0], scan_out[10], ...
   fail drop/VSS: 2.0329 % (at most 1.7), 12.8 mV at u_tile1 (67.59, 55.917)

- Hold and port skew pass, so their pending rows go. With the pending list
  of d26bd3f (cherry-picked onto branch ``f4`` as f6e6d68), ``signoff run
  signoff/wge_top.toml --record`` on the same database in f4's folder::

     SIGNOFF OPEN wge_top (not signed off): 25 passed; open: ir, clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record

- The scan outputs are driven by their AND gates with ``test_mode``; the
  functional constraints make them constant, and ``buffer_ports`` leaves
  them unbuffered. The top's placement now buffers them (61d8704).
- In shift mode sign-off's timer takes the lock gate's output as constant 0
  (its enable is constant 0 in test mode, although SE is 1), so it clocks
  284 of the top's registers, and the scan outputs, launched by the
  falling-edge retiming flops behind that gate, have no clock. This is a
  tool item; the project's flat timing clocks all 23,650 register clock
  pins in both modes.
- The 11 slew pins are scan enable pins at the end of the scan_en buffer
  chain (a weakness listed before); the ECO's slew repair works in the
  functional mode, where scan_en is held at 0.

The project's checks on f4's final databases (``make checks`` in the same
run): scan shift through all 16 chains (8,553, 2,441 and 5,260 scan flops,
no flop on no chain), four-state, the PLL halo, the VDDA drop (0.54%), the
area report, the spread-current drop (1.48%), the scan isolation proof and
every planted twin pass. Two fail:

::

   Flat timing of wge_top across both levels (times in ps)
   mode   corner check         WNS            TNS  violating   parasitics
   func   SS     setup        47.4            0.0          0   SPEF
   func   SS     hold         21.2            0.0          0   SPEF
   func   FF     setup       290.5            0.0          0   SPEF
   func   FF     hold          2.5            0.0          0   SPEF
   shift  SS     setup       712.4            0.0          0   SPEF
   shift  SS     hold         14.9            0.0          0   SPEF
   shift  FF     setup       949.5            0.0          0   SPEF
   shift  FF     hold         -2.5           -4.6          2   SPEF

The two shift-mode misses are ``scan_in[2]`` and ``scan_in[3]`` into their
retiming flops, which the ECO repaired to +15 ps against its own reference
register (at the mean of the top's registers, where the flat session takes
the mean over both levels) and its placement estimate. The shift setup of
f3's flat reading (-733.0 ps) is gone: the scan inputs now go into
falling-edge flops, which their falling-edge budget fits.

::

   mode   corner clock     from             sinks       min       max      mean      skew
   func   SS     core_clk  u_pll/CLK_OUT    23379     493.2     627.0     541.7     133.8   judged
   func   FF     core_clk  u_pll/CLK_OUT    23379     280.9     378.7     323.0      97.8   judged
   shift  SS     test_clk  test_clk         23650     521.8     673.1     588.5     151.3   judged
   shift  FF     test_clk  test_clk         23650     295.1     402.6     345.8     107.5   judged
   func   SS     clk_out   u_pll/CLK_OUT        1         -     137.2         -         -   hand-off
   func   FF     clk_out   u_pll/CLK_OUT        1         -      66.2         -         -   hand-off

By level at SS in func mode: the top's registers 493.2 to 627.0 ps, the
tiles 517.5 to 564.6 ps, the dequantizer 520.4 to 552.6 ps. The latest sinks
are the 32 scan-port retiming flops (626.3 to 627.0 ps), the earliest the
drain arbiter's registers (493.2 ps). At the tree stage the whole design
lay within 496.5 to 549.1 ps; the growth comes from routing, which put some
of the top's leaves later than the tree stage's estimate (see the global
route stage above). The channel maxima are no longer among the latest.

Next
----

- The scan-port retiming flops' leaves, and the top's leaves that routing
  makes late: route the clock's leaf nets on the layers that the tree stage
  assumes, or balance against global-route parasitics.
- Run the commits after f4 in full: the shift-mode entry (C1, C6) and the
  scan output buffers.
- The scan_en distribution's slew at its far end.
