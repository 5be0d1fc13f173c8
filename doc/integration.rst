Integration notes
=================

Machair-WGE is delivered as one hard block, ``wge_top``, with its four ``wge_tile`` partitions, its
``wge_dequant`` partition and the PLL inside. Each NPU core holds one engine. The block takes operands
from the operand fabric on its west edge, sends gradients and next scales to the vector unit on its
east edge, and clocks both neighbours through ``clk_out`` from its north edge. Control is a node on the
NPU's register ring. The ports and registers are specified in the interface document.


Hand-off views
--------------

Every view is built by the Makefile from a clean checkout and the installed tools, and is handed over
only when it matches the signed-off database. Views are not kept in the repository, except the PLL
views, which the team writes from the PLL's figures.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - ``wge_top`` with the partitions merged. The PLL is a black box and appears as an empty
       ``npu_pll`` cell, which the chip replaces with the PLL's own layout.
   * - LEF
     - abstract of ``wge_top``: outline, pins, routing obstruction on M1 to M7, and the ``VDD``, ``VSS``
       and ``VDDA`` pins
   * - Liberty
     - timing model of ``wge_top`` for each corner (SS 0.63 V, TT 0.70 V, FF 0.77 V), each written in a
       session with that corner alone. The core clock starts inside the engine at ``u_pll/CLK_OUT``, so
       the model times the ring ports against ``ring_clk`` and gives the delay to ``clk_out``, but has
       no arcs for the stream ports. Those are timed at the chip level from the netlist, SPEF and SDC,
       or against the budgets below.
   * - netlist
     - final Verilog netlists of the top and the partitions
   * - SPEF
     - parasitics of every level from the flow's extraction, one set for every corner, since the kit
       gives one set of extraction rules
   * - SDC
     - ``func`` and ``shift`` constraints of ``wge_top``
   * - partition abstracts
     - LEF and Liberty of ``wge_tile`` and ``wge_dequant``, for flat timing at the chip level; the LEF
       obstructs M1 to M5 and gives the M6 supply straps as the ``VDD`` and ``VSS`` pins, since the top
       routes over the partitions on M6 between them
   * - PLL views
     - ``npu_pll.lef``, ``npu_pll_ss.lib``, ``npu_pll_tt.lib``, ``npu_pll_ff.lib``, the simulation model
       ``npu_pll.v``, and the PLL constraints below
   * - clock-out delay
     - the insertion delay from ``u_pll/CLK_OUT`` to the ``clk_out`` port, per corner

The SRAM views are typical-only abstracts, so the Liberty timing of SRAM paths and the power figures
are estimates.


Clock out
---------

``clk_out`` is the core clock after the clock mux and the lock gate, through a short buffer chain to
its north pin. It carries the same edges as the engine's registers, so it stops while the PLL is held
in reset, relocks or has lost lock, and runs from ``test_clk`` in test mode. The neighbours must keep
their state while it is stopped.

The engine's registers see the clock at most 595 ps after ``u_pll/CLK_OUT``, and its own budget is
about 500 ps. The neighbours' trees are built so that their registers see it 595 ps after
``u_pll/CLK_OUT``. Their own tree therefore has 595 ps less the ``clk_out`` insertion delay and the
chip-level wire to their clock root. The ``clk_out`` insertion delay is measured on the signed-off
database and is stated in the hand-off. It has not been measured yet.

``clk_out`` is a generated clock on its port in both modes and carries no output delay. The stream
ports are timed against the neighbours' registers at 595 ps after ``u_pll/CLK_OUT``, as described
below, so the delay of ``clk_out`` itself enters the chip-level timing only through the neighbours'
trees.


Stream timing at the ports
--------------------------

Every input and output of both streams is registered next to its pins. The port budgets, drivers and
loads are those of the specification, section Clocks and modes, counted from the engine's mean clock
arrival. The engine is also timed, setup and hold at SS and FF, against the neighbours' registers
clocked 595 ps after the PLL output, so its outputs (``grad_*`` and ``op_tready``) hold past the
neighbours' edge and its input budgets also hold when counted from that edge. The chip-level timing
must use the same neighbour clock arrival, and a change to it must be handed back so that the engine
is timed again.

``ring_clk``, ``ref_clk`` and the core clock are asynchronous to each other, and the ring ports are
timed against ``ring_clk`` alone.


Supplies
--------

``VDD`` and ``VSS`` come from flip-chip bumps on two 50 um grids, one per rail, offset by half a pitch.
``VDDA`` is the PLL's analog supply, a separate net fed by two dedicated bumps in the north part of the
east column, one over the PLL and one beside it. It must be kept apart from ``VDD`` in the package and
supplied at the core voltage, because the PLL's 3 mA and 1.89 mW at SS correspond to 0.63 V. The PLL's
ground is the core ``VSS``. The engine's loads and its IR-drop split are given in the specification,
section Power. Its static drop is counted from its bumps, so the package drop comes on top.


PLL constraints
---------------

``core_clk`` is defined on ``u_pll/CLK_OUT`` with a period of 1.176 ns, and ``ref_clk`` (20 ns)
reaches only the PLL's ``REF_CLK``. The PLL views model a lock detector and control inputs that run
on the reference. They are not characterized, so their figures are budgets, set at SS from the one
core period (1.176 ns) that bounds each crossing to and from the reference. The TT and FF views
divide them by 1.5 and 2.05, the ratios of the kit's ``BUFx2`` delay between the corners.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 13 13

   * - Arc
     - Kind
     - SS
     - TT
     - FF
   * - ``REF_CLK`` to ``LOCK``
     - rising edge, 1 to 20 fF
     - 330 to 390 ps
     - 220 to 260 ps
     - 161 to 190 ps
   * - ``RST`` to ``LOCK``
     - clear, 1 to 20 fF
     - 330 to 390 ps
     - 220 to 260 ps
     - 161 to 190 ps
   * - ``DIV``, ``EN`` at ``REF_CLK``
     - setup and hold
     - 290 and 100 ps
     - 193 and 67 ps
     - 141 and 49 ps
   * - ``RST`` at ``REF_CLK``
     - recovery and removal of its fall
     - 290 and 100 ps
     - 193 and 67 ps
     - 141 and 49 ps

``LOCK`` crosses from ``ref_clk`` into ``ring_clk`` at its status synchronizer and into ``core_clk``
at the lock qualifier's asynchronous clear. ``DIV``, ``EN`` and ``RST`` cross from ``ring_clk`` into
``ref_clk``. Each crossing is bounded by ``set_max_delay`` of 1.176 ns ignoring clock latency, with
its hold check removed. ``DIV`` and ``EN`` change only while the PLL is held in reset, and ``RST``
falls at least one ring cycle after them, so the PLL leaves reset with settled controls. In test mode
``ref_clk`` stays a clock, the test clamp holds ``EN`` and ``RST``, and ``LOCK`` and ``DIV`` are
bounded against ``test_clk`` in the same way. Views characterized by the PLL's own team replace these,
and the crossings are then timed again. The PLL sits within 10 um of the north edge with a 6 um halo
free of cells, and no engine net crosses it or its halo below M8. The block's abstract obstructs M1 to
M7 over its whole area.


Reset and bring-up
------------------

At power-up, ``rst_n`` and ``ring_rst_n`` are asserted together for at least their minimum length
(specification, section Resets) with ``ring_clk`` and ``ref_clk`` running, and may be released in
either order. ``test_mode`` is 0 and
changes only while both resets are asserted. After the release the PLL is held in reset, the core
clock and ``clk_out`` are stopped, and both stream ports refuse transfers.

The ring master then brings the PLL up, addressing the engine by its hop count:

.. list-table::
   :header-rows: 1
   :widths: 8 47 45

   * - Step
     - Access
     - Result
   * - 1
     - read ``ID``
     - 0x57474501
   * - 2
     - write ``PLL_CTRL`` = 0x00110001
     - ``DIV`` = 17 with ``RST`` held
   * - 3
     - write ``PLL_CTRL`` = 0x00110003
     - ``EN`` = 1 with ``RST`` held
   * - 4
     - write ``PLL_CTRL`` = 0x00110002
     - ``RST`` released
   * - 5
     - read ``PLL_STATUS`` until bits 1 and 0 are 1
     - locked, and the lock gate open after the qualifier's count (specification, section PLL)
   * - 6
     - read ``RING_STATUS`` until bit 0 is 1
     - core out of reset

From step 5 on ``clk_out`` runs. The neighbours' reset synchronizers must release on ``clk_out``
edges, as the engine's do. The operand stream may start as soon as ``op_tready`` is 1. Beats before
the first header are discarded.

To change the divider in operation, write ``PLL_CTRL`` with ``RST`` = 1 and ``DIV`` and ``EN``
unchanged, read ``PLL_STATUS`` until bit 2 (``RST_PIN``) is 1, write the new ``DIV`` with ``RST`` = 1,
and then release ``RST`` and wait as in steps 5 and 6. The engine and both neighbours keep their state
while the clock is stopped, and traffic continues after the relock with no beat lost.

A loss of lock stops the core clock at once, but the clock may already have been disturbed, so the
NPU must assert ``rst_n`` and bring the PLL up again. The engine reset bit (``ENGINE_CTRL``) resets the
core alone with the clock running, and leaves both neighbours running. After it, the gradient receiver
drops any unfinished block when it sees ``grad_tuser`` = 1.


Test mode and scan
------------------

In test mode (``test_mode`` = 1) the PLL is held in reset with ``EN`` low, both clock trees run from
``test_clk`` at up to 100 MHz, the lock gate is open and the reset synchronizers are bypassed.
``scan_en`` = 1 shifts and ``scan_en`` = 0 with one ``test_clk`` pulse captures. The 16 chains connect
``scan_in[n]`` to ``scan_out[n]``, with bits 3t+2 to 3t in ``u_tile<t>``, bits 13 and 12 in
``u_dequant`` and bits 15 and 14 in the top. Their estimated lengths are in the specification, section
Scan, and the hand-off gives the lengths of the stitched netlist. The lock qualifier and the reset
synchronizers are not on the chains.
