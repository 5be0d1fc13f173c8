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

``flow/wge_top/eco_balance.tcl`` runs first in the ECO (346b7eb), on the
routed layout's extraction at SS, and moves only the tree stage's delay
chains: a leaf whose driver clocks its registers alone gets BUFx4 stages
ahead of that driver, or gives stages of its chain back, towards the mean of
the partitions' arrivals. The count comes from the stage delay of the chains
in place, and nothing is measured again after the edits, because the timer
estimates every net that an edit touches from placement. Falling-edge
registers count with their falling edge, as the flat check does. On f4's
routed top (scratch clone, not a full run)::

   ECO clock balance, before: 8335 top register clock pins at 493.2 to 609.1 ps, mean 546.4 ps
   ECO clock balance: target 530.9 ps, the partitions' mean
   ECO clock balance: 397 chain stages, 26.3 ps each
   ECO clock balance, predicted from the stage delay: 8335 top register clock pins at 493.9 to 593.3 ps, mean 542.9 ps
   ECO clock balance: 57 delay buffers added, 69 removed; 221 leaves off the target with a driver that has other loads, 204 late leaves with too short a chain, left

Read back in a new session, with the chain nets estimated and the rest
extracted, the top's registers read the same 493.9 to 593.3 ps: the drain
arbiter's earliest leaf moved from 493.2 to 518.6 ps and the scan ports'
leaf from 572.0 to 549.3 ps. What stays late is below clock gates: the
distributor's error-buffer load gates (up to 593.3 ps) and the statistics
unit's output-skid and lane-FIFO entry gates (up to 571.9 ps), with no chain
ahead of them to give back.

Two further moves were tried on the same database and left out:

- Clock gates moved up their branch, onto the input net of the buffer that
  drives them, up to two levels (158 moves): one branch net
  (clknet_3_5_0_net322) then had 71 loads over 166.7 um, and the output
  skid's registers read 669 ps against 572 ps before.
- A leaf driver of its own for registers whose driver also clocks gates:
  it splits a routed leaf net, whose new halves the timer can only
  estimate.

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
again; synthesis, floorplan, placement and the tree stage were kept.

Results
-------

(filled from the run's reports)
