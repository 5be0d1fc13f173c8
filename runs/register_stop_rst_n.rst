Register stop and rst_n, clock mux and hold after the ECO (f11)
===============================================================

One fault on legal input was found in the RTL of release 1.2, brought in
by the mend of the register stop against ``ring_rst_n``, and release 1.2
(run f10) missed functional hold and read test_clk's insertion 8.8 ps
higher than release 1.1. The RTL was mended (89f483f) with a test that
fails on the RTL of release 1.2 (ae68ad3), the two layout causes were
repaired in the flow (89f483f, f698b54), and run f11 built the top again
from the mended RTL.

rst_n during a register stop
----------------------------

The request sequencer left ``PLL_STOP`` only on ``stop_done``, which
needs ``stop_q``. ``rst_n`` clears ``stop_q`` through its synchronizer
(``pll_rst_n``), while the sequencer is reset by ``ring_rst_n`` alone and
takes requests only in ``IDLE``. A stop that ``rst_n`` ended therefore
left the sequencer in ``PLL_STOP``: the stop write was never answered,
nor was any later access, until ``ring_rst_n``. The sequencer now also
leaves ``PLL_STOP`` when ``stop_q`` is 0, and answers with the status
held for the stop write. Its other waits (``CORE_WAIT``,
``CORE_ACCESS``) end when ``core_ready_ring`` falls, which ``rst_n``
clears through the lock qualifier, and ``PLL_RELEASE`` lasts one cycle,
so they needed no change.

.. list-table:: the new test on the RTL of release 1.2 and on the mended RTL
   :header-rows: 1

   * - test
     - release 1.2 RTL (ae68ad3)
     - mended RTL
   * - bench ``reset_core``: a register stop (``PLL_CTRL`` = 0x00110003,
       jobs running at DIV 17) cut by ``rst_n`` for 4 ring cycles, 3, 6, 9
       and 12 ring cycles after the stop write's first flit; the stop
       write's response, an ``ID`` read, ``PLL_CTRL``, ``PLL_STATUS``, a
       bring-up over the ring and a whole job
     - ``register stop with rst_n at ring cycle 3 not answered within 1000
       ring cycles`` and ``ID read unanswered after rst_n during a register
       stop at ring cycle 3``, the same at 6, 9 and 12
     - passes: each stop write answered with status 0, 4 ring cycles after
       ``rst_n`` falls, ``PLL_CTRL`` 0x00000001, ``PLL_STATUS`` 0x4

``signoff run --only design,bench`` passes 17 of 17 items on the mended
RTL, with 2.9 to 3.1 s of simulation for the 12 runs against 2.3 s
before. Weaknesses of the test: it covers four offsets, not every ring
cycle; the response is required only within 1,000 ring cycles, since the
documents give no bound for it; in the failing case the run pulses
``ring_rst_n`` so that it can go on to the next offset.

test_clk's leg and the clock muxes
----------------------------------

Both trees start at the two clock muxes beside the PLL, which the RTL
instantiates as ``AO22x2`` in RVT. On f10's tree-stage database (SS,
placement estimate) the core mux's output came 37.0 ps after the PLL
output in func mode and 76.2 ps after test_clk's pin in shift mode, with
test_clk's port buffer (a BUFx6f in LVT at the pin, 42 um from the mux)
taking 22.8 ps of it. The same database with other cells read:

.. list-table:: core mux output, f10's tree-stage database, SS
   :header-rows: 1

   * - port buffer, mux
     - func mode (ps)
     - shift mode (ps)
   * - BUFx6f LVT, AO22x2 RVT (f10)
     - 37.0
     - 76.2
   * - BUFx6f SLVT, AO22x2 RVT
     - 37.0
     - 71.8
   * - BUFx12f SLVT, AO22x2 RVT
     - 37.0
     - 73.3
   * - BUFx6f LVT, AO22x2 SLVT
     - 23.7
     - 58.4
   * - BUFx6f SLVT, AO22x2 SLVT
     - 23.7
     - 54.4
   * - BUFx6f SLVT, AO22x2 LVT
     - 28.5
     - 61.1
   * - BUFx4f SLVT, AO22x2 SLVT
     - 23.7
     - 57.5

The floorplan now takes both muxes in SLVT and the port buffer places as
a BUFx6f in SLVT (89f483f). test_clk's leg stays about 30 ps longer than
the PLL output's, since the port buffer's own delay is in it.

Hold and slew after the ECO's routing
-------------------------------------

The ECO repairs hold with a margin of 15 ps on the extraction from before
it routes every signal net again, and nothing followed that routing. On
f10's routed top the project's own extraction and timing read the same
worst hold endpoints as sign-off to 0.1 ps (-1.9 ps at FF, -2.9 ps at
SS), so a repair on that reading is a repair of sign-off's misses. A
first version added a delay buffer in front of each endpoint under 5 ps
and routed the changed nets again incrementally: on f10's routed top its
detailed routing stopped on a pin without an access point (DRT-1231) on
an unchanged flop's SE pin, and the pass after it read 2,648 markers at
60% of its first iteration, so it was dropped.

The stage ``hold-wge_top`` (f698b54) only swaps cells for their twins in
another threshold voltage, which have the same outline and pins, so the
ECO's placement and routing stand. In the functional mode it takes the
driver of each pin over the slew limit one step faster, then slows the
cells of each hold path under 5 ps one step at a time, nearest the
endpoint first, while setup through the cell keeps 30 ps and no slew
limit breaks; then the same in shift mode, leaving cells with under
60 ps of functional setup. On f10's routed top (trial)::

    functional mode before the repairs: worst hold slack -2.9 ps, 11 endpoints under 0, worst setup slack 4.1 ps
    slew: 2 drivers taken faster, 0 pins over their limit
    functional mode: 44 cells slowed
    functional mode after the repair: worst hold slack 3.1 ps, 0 endpoints under 0, worst setup slack 4.1 ps
    shift mode before the repair: worst hold slack -6.3 ps, 1 endpoints under 0, worst setup slack 712.1 ps
    shift mode: 3 cells slowed
    shift mode after the repair: worst hold slack 1.8 ps, 0 endpoints under 0, worst setup slack 712.1 ps

(setup reads 4.1 ps here on a stream input whose budget counts from a
register's arrival, against sign-off's +31.7 ps; the shift-mode reading
counts the scan inputs 25 ps earlier, as the ECO does.) Sign-off's slack,
electrical and clocks groups on that trial database, finished by ORFS's
own steps in a folder of its own, with f10's pending list: functional
hold and signal slew pass at every corner (their two pending rows failed
as stale), setup +31.7 ps and hold +3.07 ps, clocks pass.

Run f11
-------

f11 was made in a fresh clone (folder ``/var/cache/wge/rel16`` on this
machine). The partitions' build folders were copied from f10's, since
their inputs are the same, and every stage of theirs was kept by content.
The top was built from synthesis at 89f483f with ``make -k eco-wge_top``
(a first start with ``-j2`` ran the partitions' sign-off first and was
stopped before it reached the top); the clone was moved to f698b54
during the route stage and to e251544 during the ECO's routing, and ``make gds-wge_top power-sources`` then ran the hold stage and
the finish. The partitions were signed off with ``signoff run --record``
(3 threads each), the top with ``signoff run --record -j 8``, beside
``make -k -j2 checks``.

The tree stage, against f10's::

    f11: clock target 484.5 ps, top registers 490.7 ps
         shift mode: core mux 35.3 ps after func mode, ring mux 9.6 ps, ring leg short by 25.6 ps
         u_tile0 registers 484.1 ps, u_dequant registers 489.3 ps
    f10: clock target 508.2 ps, top registers 513.7 ps
         shift mode: core mux 39.2 ps after func mode, ring mux 6.5 ps, ring leg short by 32.7 ps
         u_tile0 registers 522.3 ps, u_dequant registers 527.7 ps

The ECO::

    shift mode before the ECO: worst hold slack -59.3 ps, 1272 endpoints under 0
    [INFO RSZ-0032] Inserted 2516 hold buffers.
    shift mode after its repair: worst hold slack 15.0 ps, 0 endpoints under 0
    functional mode before its repair: worst hold slack -34.1 ps, 325 endpoints under 0
    functional mode after the last hold repair: worst setup slack 25.3 ps, worst hold slack 15.0 ps

Its detailed routing ended with no violation (iterations 0 to 16). The hold
stage after it::

    functional mode before the repairs: worst hold slack 1.5 ps, 0 endpoints under 0, worst setup slack 25.2 ps
    slew: 0 drivers taken faster, 0 pins over their limit
    functional mode: 2 cells slowed
    functional mode after the repair: worst hold slack 7.0 ps, 0 endpoints under 0, worst setup slack 25.2 ps
    shift mode before the repair: worst hold slack 6.1 ps, 0 endpoints under 0, worst setup slack 721.4 ps
    shift mode: 0 cells slowed

In f11 the ECO's routing left no hold or slew miss on the stage's reading,
so the stage's effect here is small; on f10's routed top it removed the
misses that sign-off read (above).

Sign-off::

    PASS  electrical   13 of 13 items passed, 120 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  clocks       13 of 13 items passed, 419 s
    OPEN  constrained  18 of 19 items passed, 419 s
    OPEN  ir           2 of 3 items passed, 669 s
    PASS  lvs          7 of 7 items passed, 994 s
    PASS  drc          3 of 3 items passed, 1911 s
    SIGNOFF OPEN wge_top (not signed off): 27 passed; open: ir, constrained; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: the top, f10 (360f098) and f11 (e251544)
   :header-rows: 1

   * - figure
     - f10
     - f11
   * - sign-off setup at SS
     - +31.7 ps
     - +12.3 ps
   * - sign-off hold
     - func -2.9 ps at SS (2), -0.4 ps at TT (1), -1.9 ps at FF (9)
     - +7.0 ps, both modes
   * - signal slew at SS
     - 336.7 ps on 4 pins
     - passes
   * - flat timing
     - setup +36.2 ps, hold -2.9 ps at SS and -1.9 ps at FF in both modes
     - setup +13.1 ps, hold +3.7 ps at FF in both modes
   * - core clock in func mode, SS
     - 508.2 to 582.7 ps, skew 74.5 ps
     - 473.7 to 571.4 ps, skew 97.7 ps
   * - test_clk in shift mode, SS
     - 533.5 to 616.5 ps, skew 83.0 ps
     - 502.0 to 599.7 ps, skew 97.7 ps
   * - clk_out from the PLL output, SS, TT and FF
     - 135.1, 90.5 and 65.6 ps
     - 121.6, 82.7 and 61.1 ps
   * - top cells, cell area
     - 36,943, 5,848 um2
     - 36,293, 5,799 um2

The first sign-off of the top, run beside the project's checks, was
stopped at 14 minutes by the kernel's OOM killer, with the drop check
and the scan shift simulation; the latter's Verilator build, once
killed, kept relaunching itself in hundreds of processes. The sign-off
above (10 threads, 33 minutes) and those checks were run again alone.
Setup fell from +31.7 ps to +12.3 ps in sign-off (flat: +36.2 to
+13.1 ps); those paths were not read.

test_clk's insertion came back below f9's 607.7 ps but stays 4.7 ps over
the 595 ps cap. The skew rose to 97.7 ps, within the cap of 100 ps: the
SLVT muxes moved the earliest sinks by 34.5 ps and the latest by 11.3 ps,
which the leaf balance, aimed at the partitions' mean, did not take back.

Hand-off: ``make abstract-wge_top`` on f11's build, then ``make handoff``,
``make check-handoff`` (59 of 59 comparisons pass) and ``make
check-handoff-planted`` (fails on the changed tile LEF, as it must).
