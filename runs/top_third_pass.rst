Top, third pass (t12 and the clean run c1)
==========================================

Run t11 routed the top but left its sign-off failing on clock slew, port
skew, the rst_n bound, hold, 34 M5 markers at the PLL pins, a rail short and
277 unlisted crossings. This pass changed the tree's leaf balancing, the PLL
view and halo, the top's constraints and its global-route repair, and fixed
one crossing in the RTL. Run t12 took the top alone through the flow on the
partitions of run r3; run c1 is ``make signoff`` from a clean checkout, which
rebuilt every level.

Leaf balancing
--------------

In t11 each early leaf got a chain of BUFx4 between its net and its
registers, so the chain's last BUFx4 drove 20 to 30 registers over up to
100 um, and the chains were sized from the delay of a loaded buffer. Sign-off
then found 1,021 clock pins over the 60 ps slew limit at TT (918 of them on
44 such nets) and the lock qualifier 120 ps early. The chains now go ahead of
the leaf's own driver, or of a BUFx12 that takes the registers over where the
driver is no buffer, and grow in rounds until each leaf is within half a
buffer of the target.

.. code-block:: text

   clock target 609.5 ps, top registers 566.2 ps
   leaf balancing round 0: 130 leaves, earliest 499.4 ps before the target, 406 buffers added
   leaf balancing round 1: 130 leaves, earliest 10.8 ps before the target, 1 buffers added
   leaf balancing round 2: 130 leaves, earliest 9.6 ps before the target, 0 buffers added
   leaf delay buffers: 407, leaf drivers: 88, top registers 631.9 ps

.. list-table::
   :header-rows: 1

   * - Mean latency after the tree (SS, placement)
     - t11
     - c1
   * - top registers
     - 628.7 ps
     - 631.9 ps
   * - tiles
     - 636.3 to 642.9 ps
     - 635.2 to 641.7 ps
   * - dequantizer
     - 630.7 ps
     - 629.5 ps
   * - ring registers
     - 640.8 ps
     - 641.2 ps

PLL pins and halo
-----------------

The 34 M5 markers of t11 lay between the PLL's pins and its own M5
obstruction 24 nm away. The kit's LEF reads obstructions at their own width
(``USEMINSPACING OBS OFF``), so M5 keeps 72 nm from them; the view now keeps
72 nm beside each pin and 96 nm above it. The revised halo check found four
DIV nets of t11 running along M4 inside the halo, through the single opening
that t11 left on every layer. Openings for each pin on M5 alone (72 and then
96 nm either side) left two of them without global-route capacity in t12:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:pll_div\[3\]
       comment: capacity:0 usage:1 overflow:1

One opening on M5 alone over all the pins, with every other layer closed in
the halo, routed globally with no overflow. M5 takes no wrong-way wires, so a
net inside the halo can only run up its pin's track.

Global-route hold repair
------------------------

With a 20 ps hold margin, 10,091 endpoints were inside the margin and the
repair had added 5,000 buffers with its worst endpoint unchanged after 25
minutes, so t12 was stopped there. At 12 ps and 12% of the instances the
repair stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 5997 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4267 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
       final |  0 | 4267 | 0 | +0.8% | -18.472 | -62.022 | gen_drain_bus[1].u_end/out_data[29]$_DFF_P_/D

The tree stage had added 3,807 hold buffers and stopped at its limit with
-49.8 ps left.

Results (c1)
------------

The clean run's top came out as t12's (the same hold buffers, overflow and
marker), since the flow repeats at a fixed thread count. The first sign-off
of the top also failed levels, because the tile's report predated the RTL
change at 3d20e6a, and record. After the tile's sign-off was run again (PASS)
the top's full run with ``--record`` ended open, every failing item on the
pending list:

.. code-block:: text

   SIGNOFF OPEN wge_top (not signed off): 21 passed; open: crossings, routing,
   ir, lvs, slack, clocks, electrical, sdc
   pass setup/func/SS 0.019427 ns (at least 0), grad_tready to u_stats/u_output/main_q[55]$_DFFE_PP_/D
   fail hold/func/FF -0.007784 ns (at least 0), ...; 15 of 18050 endpoints miss
   fail hold/shift/SS -0.16504 ns (at least 0), u_clocking/u_status_sync/q[1]$_DFF_P_/QN to
        u_clocking/u_lock_qualifier/u_stop_sync/meta$_DFF_P_/SI; 2 of 518 endpoints miss
   fail port_skew/func/SS/core_clk 0.15059 ns (at most 0.0588), u_clocking/u_lock_qualifier/lock_count[1]$_DFFE_PN0P_/CLK at 0.723
   fail slew/func/TT 143.36 ps (at most 60), u_distributor/err_wr_data[26]$_DFF_P_/CLK; 168 of 8573 pins over
   fail limits/func: set_max_delay: 1.74841 (at most 1.176)
   fail rules/Metal_Spacing/M5: 1 ... VSS and pll_div[10] at 292.020 185.814 um
   fail shorts: 1 shorts: VDD to VSS to the inside of u_tile0 to the inside of u_tile2

.. list-table::
   :header-rows: 1

   * - Sign-off of the top
     - t11
     - c1
   * - clock pins over 60 ps at TT
     - 1,021
     - 168
   * - detailed-route markers
     - 34 (PLL pins)
     - 1
   * - unlisted crossings
     - 277
     - 0 (one entry fails, see below)
   * - rst_n recovery toward the ring domain
     - -45.9 ps
     - met (the bound is over the limit instead)
   * - shift-mode port paths from rst_n
     - -582 ps
     - none (rst_n held in shift)
   * - hold, func, worst corner
     - -18.6 ps
     - -7.8 ps
   * - PLL halo check
     - four DIV nets on M4 in the halo
     - no engine net, no cell

What stays open, and why:

- The rails at y 185.49 and 185.76 um are now cut at the tiles' edges, but
  flush, so their ends touch the tiles' own rails (VDD to VSS at LVS, and the
  IR figures of 2.34% and 5.45% are read on that layout). Pulling the ends back
  by one site at finishing was tried on c1's database and left the rail piece
  east of tile 2 without its via to the grid (PSM-0069), so it is not in the
  flow. The grid step needs to leave the gap itself.
- The lock qualifier's delay chain (25 BUFx4 after its own BUFx12) was sized
  from placement estimates within 10 ps, and arrives 150 ps after the mean on
  the routed layout, which fails port skew and rst_n's removal to it.
- The rst_n bound toward ring_clk now passes, but at 1.748 ns it is over the
  specification's 1.176 ns for a crossing. rst_n's input delay should count
  from the ideal clock, not the mean arrival, so that 1.176 ns fits.
- Core readiness is an AND of two core registers ahead of its new ring
  synchronizer, which sign-off's crossing check reports as able to glitch.
- Hold repair stopped at its limits at both stages (3,807 and 4,267 buffers).

Flat timing and clock latency across the levels (the project's checks):

.. code-block:: text

   func   SS     setup       -23.7          -25.6          2   SPEF
   func   SS     hold        -28.0         -242.3         12   SPEF
   func   FF     hold        -33.6         -334.8         26   SPEF
   shift  SS     hold       -165.0         -310.3          2   SPEF
   func   SS     core_clk  u_pll/CLK_OUT    23346     481.4     723.0     573.7     241.6   judged
   func   FF     core_clk  u_pll/CLK_OUT    23346     297.8     419.0     340.1     121.2   judged
   func   SS     clk_out   u_pll/CLK_OUT        1         -     173.1         -         -   hand-off

Scan shift, the four-state simulation, the halo check and its planted-fault
self-test, the area report and the VDDA drop pass. The clock latency check's
first run on c1 lost its functional rows (the top's constraints renamed the
session's corner), which the check now avoids; it was run again.
