Ninth pass (f5)
==============

Run f4 gave the first final top since f1, with the core clock at 493.2 to
627.0 ps at SS and 133.8 ps of skew over every register (flat check), while
the tree stage had put every sink within 496.5 to 549.1 ps. This pass found
where the routed tree leaves the tree stage's balance, moved the balance of
the top's leaves into the ECO on the routed layout, and ran f5.

Where the routed tree differs from the estimate
------------------------------------------------

The top's final database of f4 was timed twice in a scratch session at SS,
with the top's register clock pins measured as the tree stage measures them
(``flow/lib/clock_latency.tcl``): once with the tree stage's placement
estimate and once with the final extraction. Top register clock pins, 8,335:

.. list-table::
   :header-rows: 1

   * - clock wire figures of the estimate
     - estimate minus extraction, mean (ps)
     - standard deviation (ps)
     - range (ps)
   * - the top's (0.0097 ohm/um, 0.12 fF/um, ``flow/wge_top/setup.tcl``)
     - -26.6
     - 15.4
     - -71.6 to +14.0
   * - the platform's M5 layer
     - +63.8
     - 21.5
     - +9.1 to +101.0
   * - the platform's M4 layer
     - +87.5
     - 23.5
     - +11.6 to +128.9

No single wire figure fits: the error is in the branches. A path to a scan
port flop, stage by stage (estimate, then extraction, arrival at the load in
ps; lengths are the half perimeter of the pins' bounding box)::

   clkbuf_3_0_0_net322 -> wire3240/A   162.0 um, 12 loads   358.7   389.6
   wire3240 -> clkbuf_leaf_99/A        158.4 um,  2 loads   398.3   457.2
   ...
   leaf driver -> u_out_flop/CLK        39.6 um, 24 loads   517.6   589.2

The nets of the tree below the root levels carry no non-default rule and
are routed on M4 and M5 at their default width (net3239, routed: M5 103.9 um, M4
27.1 um, M2 14.8 um, M6 13.2 um, M3 9.2 um); the leaf nets themselves add
1 to 3 ps in either reading. The error grows with the branch nets' length
and load, which differ from leaf to leaf.

The ECO's own routing, by contrast, keeps the routed delays: the same
register clock pins on the routed database before f4's ECO (its extraction)
and on the final one differ by +0.9 ps on average (standard deviation
2.7 ps, -7.5 to +17.2 ps), although every signal net is routed again.

Clock leaf balance in the ECO
-----------------------------

``flow/wge_top/eco_balance.tcl`` runs first in the ECO, on the routed
layout's extraction at SS, and makes the tree stage's leaf moves again
against the mean of the partitions' arrivals: a leaf whose driver clocks its
registers alone gets BUFx4 stages ahead of that driver, or gives stages of
its chain back; an early leaf whose driver has other loads gets a BUFx12 of
its own at its registers' centre first (73fcba7). The counts come from the
delays measured on the tree in place (the chains' stages and the tree
stage's leaf drivers), and nothing is measured again after the edits,
because the timer estimates every net that an edit touches from placement.
Falling-edge registers count with their falling edge, as the flat check
does. On f4's routed top (scratch clone, not a full run)::

   ECO clock balance, before: 8335 top register clock pins at 493.2 to 609.1 ps, mean 546.4 ps
   ECO clock balance: target 530.9 ps, the partitions' mean
   ECO clock balance: 397 chain stages, 26.3 ps each
   ECO clock balance: 152 leaf drivers, 30.8 ps from input to registers
   ECO clock balance, predicted from the stage delay: 8335 top register clock pins at 512.0 to 593.3 ps, mean 542.9 ps
   ECO clock balance: 57 delay buffers added, 69 removed, 1 leaf drivers added; 220 leaves off the target with a driver that has other loads, 204 late leaves with too short a chain, left

Read back in a new session, as the ECO's later sessions read it (the chain
nets and the new leaf estimated, the rest extracted), the top's registers
were at 514.1 to 593.3 ps: the drain arbiter's earliest leaf moved from
493.2 to 518.6 ps, the scan ports' leaf from 572.0 to 549.3 ps, and the one
split leaf (``u_scale_register``'s ``part_clk[3]``, 493.9 ps) to 526.4 ps.
What stays late is below clock gates: the distributor's error-buffer load
gates (up to 593.3 ps) and the statistics unit's output-skid and lane-FIFO
entry gates (up to 571.9 ps), with no chain ahead of them to give back.

Moves of the late gates were tried on the same database and left out:

- Every late gate up to two levels up its branch, onto the input net of the
  buffer that drives it (158 moves): one branch net (clknet_3_5_0_net322)
  then had 71 loads over 166.7 um, and the output skid's registers read
  669 ps against 572 ps before.
- Seven gates one level up, each onto a net of at most 16 loads, with no
  other gate moving onto it: predicted 512.0 to 574.6 ps. The later
  sessions cannot time it, though: the extraction has no node for a moved
  pin, which the timer then reads at its net's driver (the moved gates'
  registers down to 435.9 ps); with the seven nets estimated from placement
  instead, the subtrees below them read down to 471.9 ps. The hold repairs
  that follow would work on either reading.

``eco_balance.tcl`` repeats two small procedures of
``flow/wge_top/cts_finish.tcl`` (``pin_microns`` and ``driver_input``;
``duplicates`` lists the pair); they are kept apart so that the tree
stage's inputs stay those that f5's tree stage ran with.

Global route stage: setup only
------------------------------

f5 first started at f19b931 in a fresh clone, with the partitions' results
of f4 copied in (their inputs are the same; ``scripts/keep_stage.sh`` kept
every stage). The top's global route stage repaired hold with a margin of
12 ps. In f4 that repair had stopped at its buffer limit::

   [INFO RSZ-0046] Found 5667 endpoints with hold violations.
       final |       0 |    4254 |            0 |    +0.8% | -61.906 | -2373.861 | u_stats/final_value_q[51]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

on a capture clock that the global routes put at 701 ps (573.7 ps routed).
In f5 it found 6,155 endpoints; a stack of the process showed it in
``grt::GlobalRouter::updateDirtyRoutes`` under
``rsz::RepairHold::makeHoldDelay``, an incremental global route for every
hold buffer, and its last report, after about 10 minutes of repair, had 404
buffers at -32.6 ps. The run was stopped there, about 40 minutes into the
stage. (The stage's time was misread then as over an hour, and 346b7eb's
message says so; f4's whole global route stage took 29 minutes.) The stage
now repairs setup only (``flow/wge_top/route_prepare.tcl``), since its hold
repair works on clock arrivals that the routing does not keep and the ECO
repairs hold on the routed layout's extraction after moving the leaves;
the ECO's functional repair may use 5% of the cells in buffers, as its
shift-mode one does. The clone moved to 346b7eb, which changes only the
route stage's and the ECO's files, and ``make -k -j2 signoff`` started
again; synthesis, floorplan, placement and the tree stage were kept (the
partitions' sign-off ran again and passed again). During detailed routing
the clone moved to 73fcba7, which changes the ECO's files and, in a
comment only, ``route_prepare.tcl`` (a make at 73fcba7 from scratch would
therefore run the route stage again, on the same commands). On that move
the clone's working tree stood at f19b931 for a few seconds, by a checkout
of the clone's own branch, while detailed routing ran; no step started in
that time.

First ECO and its restart
-------------------------

f5's first ECO (at 73fcba7) stopped after its repairs::

   ECO clock balance, before: 8335 top register clock pins at 495.4 to 618.6 ps, mean 554.1 ps
   ECO clock balance: target 531.1 ps, the partitions' mean
   ECO clock balance, predicted from the stage delay: 8335 top register clock pins at 513.7 to 618.6 ps, mean 553.7 ps
   ECO clock balance: 59 delay buffers added, 47 removed, 2 leaf drivers added; 239 leaves off the target with a driver that has other loads, 258 late leaves with too short a chain, left
   shift mode before the ECO: worst hold slack -63.5 ps, 1828 endpoints under 0
   [WARNING FLW-0038] shift mode: hold repair stopped at its buffer limit of 5%
   shift mode after its repair: worst hold slack -38.3 ps, 629 endpoints under 0
   functional mode before its repair: worst hold slack -54.1 ps, 1126 endpoints under 0
   functional mode after the last hold repair: worst setup slack 30.8 ps, worst hold slack 15.0 ps
   [ERROR FLW-0033] 61 grown clock drivers of eco_clock.tcl are not found in the database

``insert_buffer`` takes ``-buffer_name`` as the start of a name, so the
balance had listed 61 names that no cell has, and eco.tcl's check stopped
the step. The balance now takes each new cell from its output pin and stops
if a listed cell is missing; the shift-mode repair may use 10% (3574d3f).
The latest registers of f5's routed top, 618.6 ps, are the distributor's
(the error buffers' load gates and the input skid's and main registers'
gates), later than f4's 609.1 ps.

The clone moved to 3574d3f and ``make -k -j2 signoff`` started again. The
route stage's only input that differs between 346b7eb, which its stamp
described, and 3574d3f is the comment of ``route_prepare.tcl`` corrected in
ae0c6ff, so its stamp (``5.inputs``) was renewed by hand to 3574d3f's
content and the routed database was kept. A make at 3574d3f from scratch
would run the route stage again.

Results
-------

The partitions kept f4's layouts (their inputs are the same) and passed
sign-off again: ``SIGNOFF PASS wge_tile: 28 passed`` and
``SIGNOFF PASS wge_dequant: 28 passed``, with the figures of f4.

The top's tree stage (from synthesis at f19b931, with C1, C6 and the scan
output buffers in its first full run)::

   clock target 513.3 ps, top registers 502.3 ps
   leaf delay buffers: 413, leaf drivers: 148, top registers 523.1 ps
   shift mode: core mux 39.2 ps after func mode, ring mux 6.5 ps, ring leg short by 32.7 ps
   shift mode: ring mux 31.6 ps after func mode

The global route stage repaired setup only, with no overflow. The ECO
(3574d3f)::

   ECO clock balance, before: 8335 top register clock pins at 495.4 to 618.6 ps, mean 554.1 ps
   ECO clock balance, predicted from the stage delay: 8335 top register clock pins at 513.7 to 618.6 ps, mean 553.7 ps
   ECO clock balance: 59 delay buffers added, 47 removed, 2 leaf drivers added; ...
   shift mode before the ECO: worst hold slack -63.5 ps, 1823 endpoints under 0
   [INFO RSZ-0032] Inserted 1542 hold buffers.
   shift mode after its repair: worst hold slack 15.0 ps, 0 endpoints under 0
   functional mode before its repair: worst hold slack -54.1 ps, 543 endpoints under 0
   functional mode after the last hold repair: worst setup slack 30.8 ps, worst hold slack 15.0 ps
   ECO: 10365 cells new, grown or moved, 0 removed, on 18888 nets

The top's sign-off, ``signoff run --record`` in the run::

   SIGNOFF FAIL wge_top (not signed off): 24 passed; failed: slack, clocks, electrical; open: ir, constrained

- slack: setup -2.6 ps at SS on one of 18,204 endpoints, ``op_tdata[167]``
  into ``u_distributor/u_input/out_data[167]``; hold +0.5 ps at FF in
  func mode and +12.9 ps in shift mode. The failing path's capture register
  is below the input main gate, at 610.0 ps against the port registers'
  mean of 555.0 ps, and its input carries 12 hold buffers.
- clocks: port skew 67.7 ps at SS (60.3 ps at TT) against 58.8, 130 of 658
  port registers over, the latest the distributor's input skid registers at
  622.8 ps; clock slew 75.5 ps at TT on 23 of 8,606 pins, on the
  distributor's gated leaves (f4: 4 pins, 66.1 ps).
- electrical: only the two pending rows that nothing fails under any more.
  The scan enable pins' slew (f4: 328.1 ps on 11 pins) and the scan outputs'
  port buffers pass: lifting scan_en's and test_mode's case analysis for
  the ECO's slew repair, and the port buffers of 61d8704, did what they
  were for.
- constrained and ir: the tool rows, unchanged.

With the pending list of 0e3e53f (the two stale rows removed, rows added
for the setup miss and the port skew), sign-off's own rows on the same
database, ``signoff run --only slack,clocks,electrical,constrained,ir``
in a folder of its own, read electrical PASS and the others open under
their rows.

The project's checks (``make checks`` in the run): four-state, scan shift,
PLL halo, VDDA drop (0.54%), area, scan isolation and the spread-current
drop (1.48%) pass; flat timing and clock latency fail::

   func   SS     core_clk  u_pll/CLK_OUT    23379     515.4     622.8     545.4     107.4   judged
   func   FF     core_clk  u_pll/CLK_OUT    23379     295.0     390.4     326.7      95.4   judged
   shift  SS     test_clk  test_clk         23650     527.2     655.0     577.5     127.8   judged
   shift  FF     test_clk  test_clk         23650     303.6     408.8     345.0     105.3   judged
   func   SS     clk_out   u_pll/CLK_OUT        1         -     136.3         -         -   hand-off

Flat timing: func setup +0.7 ps at SS (the same stream input) and hold
+0.5 ps at FF; shift hold -7.0 ps at FF on 7 scan inputs into their
retiming flops (``scan_in[2]`` -7.0, ``scan_in[3]`` -6.3 ps).

Against f4 (flat, core clock at SS): the earliest sink moved from 493.2 to
515.4 ps and the skew from 133.8 to 107.4 ps (shift mode 151.3 to
127.8 ps); the latest is still over the cap, 622.8 against 627.0 ps, and
767 top registers are over 595 ps, all in the distributor: 518 of the 521
below the input's skid and main gates and 249 of the error buffers'
registers below their load gates. f5's routed tree put the latest of them 9.5 ps
later than f4's did, before any ECO (618.6 against 609.1 ps), and they also
set the port skew and the setup miss. The balance does what it was written
for on the leaves it moves; the gated subtrees are the next cause, at the
tree stage, where a gate's own levels are built.

Open after f5, by cause:

- gated subtrees in the distributor (and, within the cap, in the
  statistics unit): insertion, skew, port skew, the setup miss;
- the test clock's entry, 39 ps after the PLL output's at the clock mux,
  which puts shift mode's insertion over the cap even where func mode's
  is within it;
- shift-mode hold at FF on scan inputs, -7.0 ps flat, against the ECO's
  +15 ps on its own reference register;
- clock slew at TT on the distributor's gated leaves.

Trial t9: the distributor's gates by slice
------------------------------------------

After f5, branch ``gates`` (2c9b634, not merged) gave the distributor's
input skid a clock gate for each 32-bit slice of its two registers and each
beat buffer a gate for each word, so that no gate clocks more than 72
registers (``make test`` passes: bench, coverage, mutants). The top's
synthesis, floorplan, placement and tree stage ran on f5's partitions in a
scratch clone (4 threads). Tree stage, estimate, SS, by
``scripts/tree_stats.tcl``:

.. list-table::
   :header-rows: 1

   * - tree stage
     - the distributor's registers (ps)
     - the top's registers (ps)
   * - f5
     - 499.3 to 553.0, mean 521.7
     - 497.1 to 553.0, mean 523.1
   * - t9
     - 489.7 to 565.4, mean 527.5
     - 489.7 to 565.4, mean 521.3

The tree builder still gives each gate a buffer on its output with one load
and a fan-out level below it, so a slice's 32 registers sit two levels
below their gate, as the whole register's 259 sat three levels below its
one gate; and the gates, now 47 more, join the branch nets as sinks (in t9
clknet_3_0_0_net322 drives 27 loads over 188.4 um). An input main register
read 555.0 ps at the tree stage against 532.2 ps in f5. The change is left
out. The tree stage's arguments include ``-no_insertion_delay``
(flow/wge_top/config.mk), with which the tree builder does not count the
levels below a gate when it places the gate in the tree; that, and a gate's
own levels, are where the next pass looks.

