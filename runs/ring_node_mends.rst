Ring node and gradient output mends (f10)
=========================================

Three faults on legal input were found in the RTL after release 1.1, each
against a rule of the interface or the specification. They were mended in
the RTL (bcd082e, 02fe866, d341b14), each with a test that fails on the RTL
of release 1.1 (6f03073) and passes after the mend, and run f10 built every
level again from the mended RTL.

Held gradient beat after an engine reset
----------------------------------------

The engine reset keeps a gradient beat that is already offered until the
sink takes it. Its transfer after the reset pulsed ``accepted_last`` in
``wge_grad_output`` like any other, so the core registers counted a job
that had not started since the reset, and the statistics unit's 3-bit job
count stepped from 0 to 7: BUSY read 1 on an idle engine and 0 while a job
ran. A flag now marks a beat held across a core reset and masks
``accepted_last`` for its transfer. Nothing else follows that transfer.

Register stop and ring_rst_n
----------------------------

The stop's sequencing (its wait for ``CLOCK_ON`` = 0, its count and the
pin's rise) lived in the request sequencer, which ``ring_rst_n`` resets,
and ``clock_stop`` was cleared by either reset. A ring reset during the
stop returned the sequencer to idle and dropped ``clock_stop``, the lock
qualifier reopened the gate after its count, and the RST pin never rose.
The stop now has a flag and a count of its own (``stop_q``,
``stop_count``), reset by the ``rst_n`` synchronizer alone, and the
sequencer only waits for its end to answer.

Writing the tests found a second fault that the mend made reachable: after
a ring reset has cut the sequencer out of the stop, a write of RST = 0
before the pin rose matched neither the release nor the stop and was
answered with status 0 while the pin still rose, against the interface's
row for a ``PLL_CTRL`` write during a register stop. Such a write now ends
the stop (02fe866), also in the cycle in which the stop would complete
(d341b14).

PLL pins at power-up and at the end of test mode
------------------------------------------------

The pins came from plain flops, and RST rose only at the second ring edge
with the ``rst_n`` synchronizer asserted. A power-up or scan state (RST 0,
EN 1, DIV 0x5a3) therefore reached the PLL with RST low, from power-on
and from the fall of ``test_mode`` under both resets. The pin now also
follows the ring-side ``rst_n`` synchronizer, which asserts at once (and
follows the pin in test mode), and ``PLL_CTRL`` returns to its reset
value on the first ring edge of ``rst_n``, with the pin already high.
The flop that delayed the pin (``pll_reset_seen``) is gone.

Tests
-----

.. list-table:: the new tests on the RTL of release 1.1 and on the mended RTL
   :header-rows: 1

   * - test
     - release 1.1 RTL
     - mended RTL
   * - bench ``reset_engine``: engine reset while a job's last next-scale
       beat is held, the beat taken after the reset, one more job, 600 idle
       cycles
     - ``read of 11: 00000002, expected 00000001`` (JOBS_DONE), CORE_STATUS 2
     - passes: JOBS_STARTED 1, JOBS_DONE 1, CORE_STATUS 0
   * - bench ``reset_ring``: a register stop cut by a 4-cycle ``ring_rst_n``
       3, 7 and 11 ring cycles after its first flit
     - ``PLL_STATUS 00000003 after 100 reads, RST_PIN never 1`` at each offset
     - passes: PLL_STATUS 0x4, PLL_CTRL 0x00110003, ``clk_out`` stopped
   * - bench ``reset_ring``: the same cut at 3 and 7 ring cycles, then a
       write of RST = 0 before the pin rises
     - the clock was never held off (the stop was already cancelled)
     - passes: RST_PIN stays 0 and LOCK 1 for 40 ring cycles, the clock
       back after the lock count (on the first mend, bcd082e, the pin rose)
   * - four-state simulation: PLL control flops at RST 0, EN 1, DIV 0x5a3;
       RST must be 1 from the assertion of ``rst_n`` and from the fall of
       ``test_mode`` under both resets until EN and DIV are 0
     - ``PLL pins RST 0 EN 1 DIV 5a3 at 0.001 ns``, and at the fall of
       ``test_mode``
     - passes: RST held until EN and DIV were cleared

``signoff run --only design,bench`` passes 17 of 17 items on the mended
RTL (all 12 runs), with about 2 s of simulation for the 12 runs against
1.6 s before. Coverage and mutants on the same RTL (``--only
lock,design,bench,coverage,mutants``): both pass, with the same three
surviving mutants as before.

Weaknesses of these tests: the four-state simulation now starts the three
PLL control flops known, so it no longer shows that ``rst_n`` clears
unknown values from them; its pin check looks 1 ps after each change and
would miss a zero-width glitch. The RST = 0 write is sent only at the
earliest point after the ring reset, not at the pin's rise, and at an
offset of 3 ring cycles the ring reset begins as the stop write takes
effect.

Run f10
-------

f10 is one ``make -k -j2 signoff`` from a fresh clone (folder
``/var/cache/wge/rel15`` on this machine, which had no earlier build).
The partitions were built first at 6f03073, whose partition inputs are
those of the mended RTL (the mends touch only the top's RTL), from 20:02;
at 20:52 the clone was moved to 360f098 and the same command built the
top and signed off every level, keeping the partitions' stages by
content. The top's flow is that of f9 (1b9cdf6); no earlier ECO or metal
change exists apart from the flow's own ECO stage, which ran again.

The partitions came out as f9's (the same cell counts and the same
sign-off figures): ``SIGNOFF PASS wge_tile: 28 passed``, ``SIGNOFF PASS
wge_dequant: 28 passed``, and with ``signoff run --release`` on each
``SIGNOFF PASS wge_tile: 29 passed`` and ``SIGNOFF PASS wge_dequant: 29
passed``.

The top's ECO read, on the routed parasitics before its routing::

    shift mode before the ECO: worst hold slack -71.2 ps, 1189 endpoints under 0
    [INFO RSZ-0032] Inserted 1705 hold buffers.
    shift mode after its repair: worst hold slack 15.0 ps, 0 endpoints under 0
    functional mode before its repair: worst hold slack -19.1 ps, 167 endpoints under 0
    functional mode after the last hold repair: worst setup slack 20.8 ps, worst hold slack 15.0 ps

Unlike f8 and f9, the shift-mode repair ended within its limit (1,705
buffers against f9's 3,525 at the limit), and it did not stall on a scan
input's retiming flop. Its detailed routing ended with no violation.

Sign-off of the top with the pending list of 360f098 (f9's rows)::

    FAIL  slack        39 of 43 items passed
            fail hold/func/SS: -0.002864 ns (at least 0), gen_error_bus[0].u_end/out_data[35]$_DFF_P_/QN
                 to u_distributor/u_activation/words_q[2][46]$_DFF_P_/SI; 2 of 18137 endpoints miss
            fail hold/func/FF: -0.001887 ns (at least 0), u_distributor/err_wr_data[124]$_DFF_P_/QN
                 to gen_error_bus[2].u_end/out_data[8]$_DFF_P_/SI; 9 of 18137 endpoints miss
            fail pending/hold/shift/*: nothing fails under the pending row wge_top:slack:hold/shift/*: remove the row
    FAIL  clocks       13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row wge_top:clocks:slew/*: remove the row
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst gen_error_bus[0].u_end/_57_/A 0.3367 ns (at most 0.32)
    SIGNOFF FAIL wge_top (not signed off): 24 passed; failed: slack, clocks; open: ir, electrical, constrained

.. list-table:: the top, f9 (1b9cdf6, RTL of release 1.1) and f10 (360f098, mended RTL, same flow)
   :header-rows: 1

   * - figure
     - f9
     - f10
   * - sign-off setup at SS
     - +20.7 ps
     - +31.7 ps
   * - sign-off hold, func mode
     - passes
     - -2.9 ps at SS (2 endpoints), -0.4 ps at TT (1), -1.9 ps at FF (9)
   * - sign-off hold, shift mode
     - -17.6 ps at TT (1 endpoint)
     - passes
   * - clock slew at TT
     - 65.298 ps on 6 pins
     - passes
   * - signal slew at SS
     - 351.2 ps on 1 pin
     - 336.7 ps on 4 pins
   * - flat hold (both modes at f10)
     - func +3.7 ps at FF; shift -32.5 ps at FF (30)
     - -2.9 ps at SS (2), -1.9 ps at FF (9)
   * - core clock in func mode, SS
     - 508.2 to 576.5 ps, skew 68.2 ps
     - 508.2 to 582.7 ps, skew 74.5 ps
   * - test_clk in shift mode, SS
     - 533.8 to 607.7 ps, skew 73.9 ps
     - 533.5 to 616.5 ps, skew 83.0 ps
   * - the ECO's shift-mode repair
     - 3,525 buffers, at its limit, -50.6 ps
     - 1,705 buffers, +15.0 ps
   * - top cells, cell area
     - 38,075, 5,933 um2
     - 36,943, 5,848 um2

With the pending list updated from f10 (360f098's shift-mode hold and
clock slew rows out, a functional hold row in, the other rows with f10's
figures), sign-off on the same database in a folder of its own (6
threads, 44 minutes) read::

    OPEN  electrical   11 of 13 items passed
    OPEN  slack        39 of 42 items passed
    OPEN  constrained  18 of 19 items passed
    OPEN  ir           2 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF OPEN wge_top (not signed off): 26 passed; open: ir, slack, electrical, constrained

The functional hold misses are the ECO's margin lost to its own routing
(15.0 ps on its reading before the routing, -2.9 ps after), on scan hops
between the top's registers, whose SI pins sign-off times in functional
mode too. The shift-mode insertion grew by
8.8 ps with the same tree stage reading (test_clk 39.2 ps after the PLL
output at the core mux, as in f9). Neither was worked on in this run.
