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

Rows C1 to C10 come from a review of the core clock plan of the specification, section Clock tree, and
of the tree scripts as they stand at commit 97d9797. It was made from the engine's requirements,
the plan, the specification and the flow scripts that build the tree, by working both modes, both
corners, the SRAMs and register files, the top's port registers and clock gates, the partition taps,
on-chip variation, the tree stage's estimate against the routed tree, the partition views against the
flat figures, and ``clk_out``. Where a case needed a stage delay, it was measured at 2 threads on the
databases of run f1 (commit 9ea2339), with OpenSTA on the final netlist and its extracted parasitics or
with OpenROAD on the tree-stage database, and the row says so. No flow stage and no sign-off was run
for it. Figures are at SS and are the mean of early and late arrivals unless a row says otherwise. The
fixes of these rows are proposed and are not yet part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Shift mode has no budget of its own. ``test_clk`` reaches the core clock mux output 43.9 ps later
       than ``u_pll/CLK_OUT`` does (76.5 against 32.6 ps, 21.1 ps later at FF), because the flow buffers
       it like a data input. The port drives 41 um of wire to a BUFx2 beside the mux (15.7 ps), the
       buffer takes 26.5 ps, and the mux's test input is 2.0 ps slower than its PLL input (OpenSTA on
       the routed top of f1). The tree below the mux is shared, so every shift arrival is 43.9 ps later
       than in func. The plan's latest top registers (569 ps at the tree stage) plus the routed mean
       offset (22.6 ps, C2) give 592 ps in func and 636 ps from ``test_clk``, 41 ps over the cap. The
       flat checks on the databases of f1 read 510.9 to 747.0 ps in shift.
     - high
     - Keep ``test_clk`` out of the input buffering, so that the port drives both muxes directly and
       the excess falls to about 17 ps. Give the budget a shift column, with the latest func sink at
       most 578 ps routed.
     - make check-clock-latency, shift rows
   * - C2
     - The plan takes the routed tree as the tree stage's estimate plus 25 ps. On f1's 8,303 top
       register clock pins the routed arrival minus the tree stage's is +22.6 ps on average with a
       standard deviation of 22.4 ps, from -28.7 to +63.9 ps. The 3,930 registers that the tree stage
       put within 12.5 ps of the target (557.7 ps) span 521.6 to 627.2 ps routed, more than the
       100 ps skew cap before any gated group counts. The estimate falls short on long clock nets
       (lock qualifier +0.3 ps and core reset synchronizer -6.6 ps beside the root, the distributor's
       activation and error buffers in the west strip +45.9 and +47.7 ps, ``u_stats/u_output`` skid
       registers +60 ps behind a leaf with 143.7 ps of input slew), and on the taps alike (far tiles
       +17.8 and +16.6 ps, near tiles +4.8 and +5.9 ps, dequantizer +1.4 ps). The negative side comes
       mostly from the 47 clock drivers that f1's ECO grew (the tree stage's latest channel maxima
       came out 21.5 ps earlier). Measured with OpenROAD on the tree-stage database with the flow's
       clock wire estimate and with OpenSTA on the final netlist and its parasitics.
     - high
     - Balance the tree again in the ECO on the extracted parasitics of the routed top, adding or
       removing delay buffers ahead of early leaves and partition taps, and route those nets again.
       Split the top's long clock nets, and fit the clock wire estimate by length.
     - make check-clock-latency. Routed balancing is open.
   * - C3
     - Late gated groups have no step that makes them earlier, so the plan's closing condition cannot
       be met. A gated register arrives a gate and its subtree after the gate's clock pin. In f1,
       ``u_distributor/u_input/u_skid_gate`` has its clock pin on a leaf net of the free tree at
       524.9 ps and its registers at 651.9 ps (ICGx4 28.3 ps, three buffer levels 98.7 ps). Lifting
       a gate moves its clock pin at most two levels up, each 35 to 55 ps with its wire, and only onto
       a driver within 25 um (14 gates in f1). Leaf balancing only adds delay. Such a group stays at
       least 45 ps after the target, as the plan's channel maxima do (45 ps at the tree stage, 96.8 ps
       in f1), and it sets the latest sink and the skew.
     - high
     - Connect each gate's clock pin where the arrival is the target minus its subtree's delay, on a
       branch of its own from the lock gate output with delay buffers ahead of it like a partition
       tap, or clone the gates so that each drives one leaf cluster directly.
     - make check-clock-latency, sign-off's clocks group
   * - C4
     - The flow aims the partitions and the ring at a second target. After leaf balancing
       ``cts_finish.tcl`` sets the target to the top registers' mean, which the late groups pull above
       the balanced leaves. In f1 the target moved from 557.7 to 581.5 ps, and the partitions and the
       ring were delayed to 573.0 to 588.2 ps, which put the ring registers at up to 601.4 ps from
       ``test_clk`` in shift mode. In the plan the channel maxima alone (1,416 registers at +45 ps)
       raise the mean by about 8 ps, which the budget does not carry.
     - medium
     - Aim the partitions and the ring at the first target, as the specification states, or state the
       second one and budget it.
     - clock tree stage log (clock target and register means), make check-clock-latency
   * - C5
     - The balancing granularity is wider than stated. ``delay_loads`` stops once a branch is within
       10 ps below the target, and a BUFx4 adds 24.1 to 25.8 ps, or 36.1 to 40.1 ps where it drives a
       partition pin or takes the lock gate's 77 ps slew (OpenSTA on f1's routed top). A branch can
       therefore land from 10 ps early to 26 ps late, a 36 ps window against the specification's
       half a delay buffer (about 12 ps). In f1's tree stage the top's root delays overshot by
       11.7 ps.
     - medium
     - Take the buffer count nearest the target, and trim the last step by the tap buffer's size or a
       smaller delay cell.
     - clock tree stage log, make check-clock-latency
   * - C6
     - The ring tree is balanced in func mode only, from ``ring_clk``, which is asynchronous to the
       core clock there. In shift mode both trees run from ``test_clk``, which reaches the ring mux
       20.5 ps later than ``ring_clk`` does (83.0 against 62.5 ps) and the core mux 43.9 ps later than
       the PLL output, so the ring registers sit 23.4 ps earlier against the core than in func
       (9.9 ps at FF). f1's flat means were 577.0 and 577.3 ps in func, 597.4 and 620.9 ps in shift.
       Shift hold read -55.3 ps at FF on 140 endpoints, the worst from the ring node's transport
       registers into core-tree SI pins, to which this offset adds.
     - medium
     - Balance the ring tree in shift mode, from ``test_clk`` against the core's shift-mode mean. In
       func it needs no balance.
     - make check-clock-latency and make check-flat-timing, shift rows
   * - C7
     - The neighbour's edge at FF is placed too late, and a negative offset is clamped to 0. The
       constraints put it at 0.568 x 595 = 338.0 ps, but its tree includes ``clk_out``, which scales
       by 0.518 (177.3 and 91.9 ps in f1), so it lies at 91.9 + 0.568 x 417.7 = 329.2 ps. The top's
       registers scale by 0.595 (mean 604.0 and 359.3 ps), so the offset is -30.1 ps, and the
       constraints set 0. OpenSTA on f1's routed top at FF reads stream input hold of +14.2 ps
       (``u_distributor/u_input/skid_q[136]``) and +19.7 ps (``grad_tready``), which become -15.9 and
       -10.4 ps against the neighbour's edge. With the plan's figures (``clk_out`` about 126 and 62 ps,
       a routed mean of about 550 ps) the offset is +45 ps at SS and about +1 ps at FF.
     - high
     - Place the neighbour's FF edge at ``clk_out``'s own FF delay plus 0.568 of the rest. Let the
       offset go negative, applied to the inputs' minimum delay and the outputs' maximum delay. Keep
       the routed SS mean under 550 ps.
     - sign-off's slack at FF with the changed constraints (open)
   * - C8
     - The plan gives the port registers no budget against the port skew bar, 58.8 ps from the top
       registers' mean. The operand stream's 518 input registers are behind the input skid's two clock
       gates in the west strip, the far end of the top's tree, so the lateness of C3 and the routed
       offset of C2 both fall on them. In f1 they read 580.1 to 618.4 ps against a mean of 581.5 ps at
       the tree stage (+36.9 ps) and 613.7 to 654.3 ps against 604.1 ps routed (+50.2 ps), 8.6 ps
       inside the bar. The early side failed in f1 (``u_drain_arbiter/lane_value[33]`` at -77.9 ps
       after the ECO grew the drivers above it), so the window has no room left on either side.
     - medium
     - Give the port registers leaves at the depth of the free registers, with a cloned gate for each
       cluster along the edge, and judge the port skew in the ECO.
     - sign-off's clocks group (port skew)
   * - C9
     - Some leaves are long enough that the wire sets the slew, which a larger driver cannot help.
       Run f1 had 79 register clock pins over 60 ps at TT on 20 leaves (OpenSTA at TT on the routed
       top). Fifteen are leaves of the channel maxima's gates with 9 or 10 registers each. The BUFx12 of
       ``u_stats/u_maxima/entry_clk[7]`` drives 9 registers over 49.0 x 27.5 um from one corner, the
       farthest about 75 um away, at 75.0 ps, and the worst pin read 79.7 ps. A leaf of the input skid
       drives 31 registers over 9.1 x 94.2 um along the operand pins, at 63.5 ps, beyond the 60 um
       cluster limit. The drivers that the ECO grew and put back had gained 0.8 to 1.4 ps.
     - medium
     - Split any leaf with a register more than about 30 um from its driver, gated subtrees included,
       and judge the slew at TT on the extracted parasitics.
     - sign-off's clocks group (clock slew)
   * - C10
     - The plan does not state which reading the 595 ps cap and the neighbours' 595 ps trees take. The
       check judges the mean of early and late arrivals, and the late one is 7.3% higher at f1's
       latest sink (754.4 against 703.0 ps), more than the 5% derate, because early and late also take
       different slews and loads. In the late reading the plan's latest func sink (592 ps, C1) is
       about 635 ps.
     - low
     - State in the specification that the caps apply to the mean of early and late, the tree's own
       delay under symmetric derates, as for the neighbours, and give the late figure in the hand-off
       beside ``clk_out``.
     - make check-clock-latency (late maximum reported, mean judged)

Several parts of the plan hold up under the same cases. With the lock gate on the mux output, the
PLL output reaches the gate's output in about 81 ps (AO22x2 32.2 ps and ICGx4 48.2 ps in f1), inside
the 100 ps line. The trunk takes 185.1 ps from the lock gate output to the far tiles' last trunk
buffer in f1, inside its 200 ps, with 24 to 30 ps per BUFx16f and 6 to 14 ps of wire between them.
The partitions' flat internal means (219.4 to 219.6 ps in the tiles, 222.2 ps in the dequantizer) lie
about 7 ps above their ideal-edge figures with a BUFx4 of 34 ps slew at the pin, equally for all
five, and a strong tap buffer makes the offset smaller. At FF every group of the top scales by 0.58
to 0.62 and the taps by 0.57 to 0.61, so insertion, skew and port skew bind only at SS (f1's skew read
149.4 ps at FF against 236.1 ps at SS), and the FF corner matters only through the neighbour's edge
(C7). Joining the SRAM and register file clock pins to the register leaves, each behind a buffer of
its own, took a tile's SRAMs from 172.1 to 228.7 ps to 271.2 to 272.9 ps at the tree stage (a trial on
e1's databases), beside registers of 232.6 to 268.3 ps. They become the tile's latest sinks by a few
ps, and the hold they take from the SRAM inputs is what ``MACRO_HOLD_UNCERTAINTY`` covers, which has
not yet run to sign-off. The derates are symmetric, so the mean of early and late is the tree's own
delay and the budget may use it. The 10% derate on typical-only views reaches no clock stage,
because the SRAM clock pins are driven by standard cells, and the 10% that the top's constraints also
give the partitions' views only adds pessimism on their output paths. ``clk_out`` leaves after the
lock gate as R8 requires, and f1 measured it at 177.3 ps at SS and 91.9 ps at FF.
