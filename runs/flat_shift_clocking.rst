Flat checks in shift mode (f1 databases)
========================================

In run f1 the flat timing and clock latency checks gave 23,333 register
clock pins no arrival of ``test_clk`` in shift mode, so the shift-mode
figures covered only the ring tree's 283 sinks. The checks were run again at
d5d5757 on f1's final netlists and SPEF, with no flow stage run.

Cause
-----

Two readings of the ASAP7 clock gate by the timer stop the clock when
``SE`` is held at 1. The falling ``CLK`` to ``GCLK`` arc carries the
condition ``(ENA) + (!ENA * SE)``, which is then always true, and a true
condition disables the unconditional arc between the same pins, the only one
that rises. And the timer's constant propagation sets ``GCLK`` to 0 when
``ENA`` is constant 0, whatever ``SE`` is. In shift mode the test clamp holds
the PLL in reset, so the lock qualifier's output, the lock gate's ``ENA``, is
constant 0, and the whole core tree behind the lock gate was cut off::

    u_clocking/u_lock_gate/u_icg/ENA sim 0
    u_clocking/u_lock_gate/u_icg/SE sim 1
    u_clocking/u_lock_gate/u_icg/GCLK sim 0
    Warning 1062: generated clock clk_out source pin clk_out missing paths from master clock test_clk.

Sign-off's own shift-mode timing of the top reads the gate with the first
fix only. Its register list for f1 marks 284 of 8,580 register clock pins
of the top as clocked in shift mode, against all of them in func mode and
every register of both partitions in both modes.

Fix
---

Each flat session reads a copy of the cell libraries in which the open
gate's falling arc has no condition and ``GCLK`` has the function
``CLK & (ENA + SE)``. Delays and checks are the library's, and the func-mode
reports are unchanged to the last digit. Both checks now count the register,
SRAM and register-file clock pins, and the clock gates apart, that no clock
of the mode reaches, and fail unless the count is 0. With the clock pins of
one flop and one SRAM disconnected (``make check-flat-timing-planted`` and
``check-clock-latency-planted``) each check reports exactly those two and
fails.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Shift mode, f1 databases
     - before (stock libraries)
     - after
   * - sinks without a ``test_clk`` arrival
     - 23,335 of 23,618, 210 of 211 gates
     - 0, 0 gates
   * - insertion from ``test_clk`` at SS
     - 562.9 to 601.4 ps on 283 sinks
     - 510.9 to 747.0 ps, mean 620.9
   * - skew at SS and FF
     - 38.6 and 24.0 ps
     - 236.1 and 149.4 ps
   * - setup WNS at SS and FF
     - +710.9 and +948.4 ps
     - +710.9 and +948.4 ps
   * - hold WNS at SS
     - +36.0 ps
     - -49.8 ps, 38 endpoints
   * - hold WNS at FF
     - +11.1 ps
     - -55.3 ps, 140 endpoints
   * - ``clk_out`` from ``test_clk`` at SS and FF
     - no arrival
     - 221.3 and 112.9 ps

The skew is the func tree's (236.1 ps at SS, 149.4 ps at FF), since both
modes share the tree below the clock mux. Every hold violation lies between
registers of the top, the worst on scan paths from the ring node's registers
on the ring tree into core-tree registers::

    -55.3  u_ring_node/u_transport/buffer[2][0]$_DFFE_PP_/QN -> u_stats/gen_lane[0].u_fifo/gen_entry[13].entry_q[21]$_DFF_P_/SI

Each pair of sessions took about 2 minutes, and each whole check about
5 minutes with both checks running side by side. TT was not run, and the
hold violations were not traced further.
