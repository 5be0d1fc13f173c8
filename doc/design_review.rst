Design review
=============

The plan was reviewed before any design work, from the engine's requirements and the plan alone, by
working concrete cases through it and recomputing its budgets. Every finding below was shown with a
failing case. Rows R1 to R15 came from the first review and rows S1 to S6 from a second review of the
fixed plan. Each fix is part of the specification, and each row names the run or check that covers
it. Runs are those of the testbench, described in the specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tail of L k-steps ended its chunk L cycles after the previous hand-off, while that chunk's 32
       partials still needed 64 cycles to drain, so 32 - L/2 partials per chunk were overwritten
       (31 at K = 2,049).
     - high
     - The hand-off to the shadow registers waits until they are empty. A tail K-range takes
       4 x 64 cycles.
     - tails (L = 1, 2, 63 and K = 64)
   * - R2
     - With double-buffered banks, the scale packet of job n+1 arrived while about 1,000 partials of
       job n were still to be scaled, and they took the new scales.
     - high
     - Two scale sets, selected by a job parity bit that every partial carries.
     - workload (different scales per job, checked value by value)
   * - R3
     - A readout pass of 256 words after the last drain held the next job's drains for about 264
       cycles, giving 124 MACs per cycle at K = 2,048, and a mid-job measurement window hid it.
     - medium
     - Final values of a job's last K-range go straight from the lanes to the top's beat packing and
       statistics. The throughput figure spans two job boundaries.
     - workload (``macs_per_cycle``)
   * - R4
     - With an input register alone, an error beat of eight words held the stream for eight cycles, so
       a bank took 1,280 cycles to fill against 512 of compute (51 MACs per cycle).
     - medium
     - Eight-word error buffers per tile, a four-word activation buffer and a fixed beat order.
     - workload (``macs_per_cycle``), backpressure (source never idle)
   * - R5
     - At 6 or 7 tile columns a fixed 32 x 16 block split into uneven column blocks (6, 6 and 4 at six
       columns), giving 85 MACs per cycle and overflowing the activation bank.
     - medium
     - The block is 32 x 2C, the testbench prints the column count, and the goal is 16 MACs per cycle
       per column.
     - workload (``tile_columns``, ``macs_per_cycle``)
   * - R6
     - The next scale was defined as a division by 127 but built as a multiply, and the two differ
       for about 4.7% of inputs (1.1171875 gives 0x3C102040 against 0x3C102041).
     - low
     - The next scale is defined as the multiply by 0x3C010204 in the specification and the model.
     - fp_special (next scales bit for bit)
   * - R7
     - The lock qualifier was clocked by the clock that it gates. After ``RST`` was set the PLL
       stopped with the qualifier still at 1, and the first two unlocked edges after the release
       reached the core. At power-up the qualifier started at random.
     - high
     - The qualifier is cleared asynchronously while ``RST`` is set, ``LOCK`` is low or ``rst_n`` is
       asserted, and is set after 64 PLL cycles of ``LOCK``.
     - ring (divider change in mid-traffic, no core edge before the qualifier), four-state reset
       simulation
   * - R8
     - ``clk_out`` was taken before the lock gate. During a relock the operand fabric kept clocking
       beats into an engine whose ``op_tready`` was frozen high, so beats were lost or taken twice.
     - high
     - ``clk_out`` leaves after the clock mux and the lock gate, so both ends of each stream see the
       same edges.
     - ring (no beat lost or repeated across a relock)
   * - R9
     - The engine reset bit forced ``grad_tvalid`` low asynchronously, withdrawing a beat from a
       running neighbour at a random phase of its clock.
     - medium to high
     - The bit acts on a core edge, ``op_tready`` falls on that edge, and an offered gradient beat is
       held until accepted. Only ``rst_n``, which also resets the neighbours, forces the ports at once.
     - reset_engine (under gradient backpressure, with a stream protocol assertion)
   * - R10
     - ``DIV``, ``EN`` and ``RST`` are ring registers on the scan chains, so scan shift changed ``DIV``
       and ``EN`` with ``RST`` low.
     - medium to high
     - In test mode the ``RST`` pin is forced to 1 and ``EN`` to 0.
     - scan shift simulation (``RST`` high and ``EN`` low in every shift cycle)
   * - R11
     - ``rst_n`` stopped the core clock with a ring-to-core handshake in flight. Its acknowledge could
       only come after the PLL was restarted over the same ring, so the ring could deadlock, and the
       ring accepted core-register accesses while the core was in reset.
     - high
     - While the core is in reset or unclocked, core-register accesses are answered at once with
       status 1 and start no handshake. Ring and PLL registers never wait on the core.
     - reset_core, reset_all (core-register access in each cycle around ``rst_n``, PLL writes still
       complete)
   * - R12
     - An estimate with each bump fed as a point, 50 um per rail and 1.6 W/mm2 gave a drop of 2.7%.
       At the engine's 1.2 W/mm2 the top alone would still take about 2%, leaving nothing for the
       partitions.
     - high
     - Each bump is fed over its 16 um pad footprint, each rail has its own 50 um grid, and the limit
       is split as 1.7% at the top and 0.3% in each partition.
     - signoff ir at every level, VDDA drop report, top drop with spread partition current
   * - R13
     - Routing blockages on M1 to M7 over the halo left the PLL's signal pins no way in, and two VDDA
       bumps could not both sit over a 40 um wide PLL on a 50 um grid.
     - high
     - A corridor from the signal pins straight south across the halo, supply pins on M7 reached from
       M8, one VDDA bump over the PLL and one beside it, and a halo check that admits only the PLL's
       own nets in the corridor.
     - halo and layer check on the routed top, also shown to fail on a net planted across the halo
   * - R14
     - ``test_clk`` entered beside the halo but far from the mux (about 50 ps more), and the ring and
       lock-qualifier flops sat about 400 ps earlier than the core flops, breaking the shift-mode
       caps.
     - medium
     - The test clock and the PLL output meet at the mux at the halo's south-west corner, the top's
       share is 250 ps, and registers near the root get branches delayed to the core's mean arrival.
     - insertion and skew script, both modes
   * - R15
     - 5% derates were applied to SRAMs that have only a typical view.
     - low
     - 10% cell derate on the SRAM instances in every mode's constraints, and SRAM reads budgeted at
       240 ps.
     - signoff sdc and slack at every level
   * - S1
     - Three back-to-back jobs with K = 64: the scale packet of the third job arrived while the first
       job's partials were still being scaled, and, having the same parity, overwrote the set in use.
     - high
     - The scale beats of a job of parity p wait, with ``op_tready`` low, until scale set p is free.
     - short_jobs
   * - S2
     - The neighbours' registers are clocked at 595 ps, about 95 ps after the engine's. A short path
       from an engine output register changed the stream outputs before the neighbour's edge, a hold
       failure that a check against the engine's own clock does not see.
     - high
     - The func constraints also time the stream ports against a virtual neighbour clock at 595 ps,
       setup and hold at SS and FF.
     - func-mode timing check of the stream ports against that clock, signoff sdc and slack
   * - S3
     - With the lock gate's test enable on ``scan_en``, the gate closed in every capture cycle, since
       the qualifier is 0 in test mode, and the core got no capture pulse.
     - high
     - The lock gate's test enable is ``test_mode``. Functional clock gates keep ``scan_en``.
     - scan shift simulation, with a capture pulse
   * - S4
     - Writing ``RST`` = 1 while the PLL ran reset it at once, and its output could end in a short
       pulse that passed the still open lock gate to the core and ``clk_out``.
     - high
     - A register stop clears the qualifier on a PLL edge, and the ``RST`` pin rises only after the
       closed gate is seen in the ring domain. The asynchronous clear stays for ``rst_n`` and a loss of
       lock, and ``rst_n`` is required after a loss of lock.
     - ring
   * - S5
     - Nothing on the stream carried the length of a job's tail, so the engine could not tell where
       the valid k-steps of the last K-range ended, and padding could enter the accumulators.
     - high
     - A header beat carries K - 1, from which the engine derives R and L. Padding bytes are never
       used.
     - tails (with the padding case of random padding bytes)
   * - S6
     - After an engine reset in mid-job the engine resumed in the middle of a job's beats, and a
       gradient receiver could not tell a cut block from a whole one.
     - medium
     - The header code marks a job's start, and after a core reset the engine discards beats until a
       header. ``grad_tuser`` = 1 marks a job's first gradient beat, so a receiver drops an unfinished
       block.
     - reset_engine
