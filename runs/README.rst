Runs
====

Every run of the flow that decided something is listed here, with its record.
Runs of the project's checks alone on a run's databases have records of their
own: `flat checks in shift mode <flat_shift_clocking.rst>`_ (f1).
Slack is setup slack at the SS corner (0.63 V, 100 C) with 5% OCV, 10% on the
typical-only SRAM views and 35 ps of setup uncertainty, at 1.176 ns. Clocks are
ideal until the clock tree stage. Hold is not judged before the clock tree;
after it, hold is the worst of the SS, TT and FF corners. Figures of routed runs
are signoff's, from its own extraction; those of the top's clock tree stage are
the flow's, at SS and FF with placement parasitics.
Cell counts include the scan flops and exclude macros. Global-route overflow
and DRC counts are not available before routing ("-").

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - p1
     - wge_tile (8 columns)
     - global placement
     - -99.8
     - -33,171
     - -
     - -
     - -
     - 35,062
     - 4,238
     - `placement at 8 columns <placement_8_columns.rst>`_
   * - p1
     - wge_dequant
     - global placement
     - -45.7
     - -2,336
     - -
     - -
     - -
     - 31,519
     - 4,192
     - `placement at 8 columns <placement_8_columns.rst>`_
   * - p2
     - wge_tile (8 columns)
     - detailed placement
     - +18.4
     - 0
     - -
     - -
     - -
     - 32,496
     - 4,331
     - `placement at 8 columns <placement_8_columns.rst>`_
   * - p2
     - wge_dequant
     - detailed placement
     - +22.8
     - 0
     - -
     - -
     - -
     - 30,286
     - 4,500
     - `placement at 8 columns <placement_8_columns.rst>`_
   * - s1
     - wge_tile at 6, 7, 8 columns
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 22,541 / 26,032 / 29,626
     - -
     - `column count <column_count.rst>`_
   * - p3
     - wge_tile (6 columns)
     - detailed placement
     - +19.9
     - 0
     - -
     - -
     - -
     - 24,820
     - 3,308
     - `column count <column_count.rst>`_
   * - p3
     - wge_dequant
     - detailed placement
     - +17.1
     - 0
     - -
     - -
     - -
     - 30,270
     - 4,497
     - `column count <column_count.rst>`_
   * - p4
     - wge_tile (6 columns)
     - detailed placement, abstract
     - +37.3
     - 0
     - -
     - -
     - -
     - 24,820
     - 3,308
     - `top placement <top_placement.rst>`_
   * - p4
     - wge_dequant
     - detailed placement, abstract
     - +30.9
     - 0
     - -
     - -
     - -
     - 30,270
     - 4,497
     - `top placement <top_placement.rst>`_
   * - p4
     - wge_top
     - detailed placement
     - +95.2
     - 0
     - -
     - -
     - -
     - 27,575
     - 5,392
     - `top placement <top_placement.rst>`_
   * - r2
     - wge_tile
     - GDS, signoff
     - +95.5
     - 0
     - +4.7
     - 0
     - 0
     - 26,628
     - 3,512
     - `partition routing <partition_routing.rst>`_
   * - r2
     - wge_dequant
     - GDS, signoff
     - +80.4
     - 0
     - +0.4
     - 0
     - 0
     - 34,451
     - 4,921
     - `partition routing <partition_routing.rst>`_
   * - t3
     - wge_top
     - clock tree (global routing stopped in pin access)
     - -184.3
     - -4,730
     - -120.3
     - -
     - -
     - -
     - -
     - `top clock tree <top_clock_tree.rst>`_
   * - t4
     - wge_top
     - global routing (stopped, not converging)
     - -184.3
     - -4,730
     - -120.3
     - 11,299 places
     - -
     - 23,319
     - 4,647
     - `top clock tree <top_clock_tree.rst>`_
   * - g1
     - wge_top (t4 placement)
     - global routing trial, partitions open on M6
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - `top routing layers <top_layers.rst>`_
   * - r3
     - wge_tile (M1 to M5)
     - GDS, signoff (pass)
     - +98.1
     - 0
     - +4.9
     - 0
     - 0
     - 26,646
     - 3,513
     - `top routing layers <top_layers.rst>`_
   * - r3
     - wge_dequant (M1 to M5)
     - GDS, signoff (slew open)
     - +63.2
     - 0
     - +3.5
     - 0
     - 0
     - 34,481
     - 4,923
     - `top routing layers <top_layers.rst>`_
   * - t5
     - wge_top
     - clock tree trials (tree only)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `top clock tree <top_clock_tree.rst>`_
   * - t6 to t10
     - wge_top
     - clock tree (stopped in hold repair or legalization)
     - -107.3
     - -2,621
     - -5.9
     - -
     - -
     - -
     - -
     - `top clock tree <top_clock_tree.rst>`_
   * - t11
     - wge_top
     - GDS, signoff (fails)
     - setup met (func); -49.3 flat
     - -102 flat
     - -18.6
     - 0
     - 34
     - 32,964
     - 5,504
     - `top routing layers <top_layers.rst>`_
   * - t12
     - wge_top
     - GDS (on r3's partitions), sign-off without DRC
     - +19.4
     - 0
     - -165.0
     - 0
     - 1
     - 35,158
     - 5,678
     - `top, third pass <top_third_pass.rst>`_
   * - c1
     - wge_tile
     - GDS, sign-off (PASS), from a fresh clone
     - +98.1
     - 0
     - +4.9
     - 0
     - 0
     - 26,646
     - 3,513
     - `top, third pass <top_third_pass.rst>`_
   * - c1
     - wge_dequant
     - GDS, sign-off (PASS), from a fresh clone
     - +63.2
     - 0
     - +3.5
     - 0
     - 0
     - 34,481
     - 4,923
     - `top, third pass <top_third_pass.rst>`_
   * - c1
     - wge_top
     - GDS, sign-off (open), handoff, from a fresh clone
     - +19.4
     - 0
     - -165.0
     - 0
     - 1
     - 35,158
     - 5,678
     - `top, third pass <top_third_pass.rst>`_
   * - d1
     - wge_top
     - GDS, sign-off (open), handoff, on c1's partitions
     - +66.3
     - 0
     - -27.6
     - 0
     - 1
     - 32,947
     - 5,520
     - `top, fourth pass <top_fourth_pass.rst>`_
   * - e1
     - wge_tile
     - GDS, sign-off (PASS), from a fresh clone on a new machine
     - +98.1
     - 0
     - +4.9
     - 0
     - 0
     - 26,646
     - 3,513
     - `top, fifth pass <top_fifth_pass.rst>`_
   * - e1
     - wge_dequant
     - GDS, sign-off (PASS), from a fresh clone on a new machine
     - +63.2
     - 0
     - +3.5
     - 0
     - 0
     - 34,481
     - 4,923
     - `top, fifth pass <top_fifth_pass.rst>`_
   * - e1
     - wge_top
     - GDS with the routed-database ECO, sign-off (fail), from a fresh clone
     - +46.4
     - 0
     - -9.2
     - 0
     - 0
     - 34,270
     - 5,622
     - `top, fifth pass <top_fifth_pass.rst>`_
   * - f1
     - wge_tile
     - GDS, sign-off (PASS), in one make signoff from a fresh clone
     - +98.1
     - 0
     - +4.9
     - 0
     - 0
     - 26,646
     - 3,513
     - `sixth pass <top_sixth_pass.rst>`_
   * - f1
     - wge_dequant
     - GDS, sign-off (PASS), in one make signoff from a fresh clone
     - +63.2
     - 0
     - +3.5
     - 0
     - 0
     - 34,481
     - 4,923
     - `sixth pass <top_sixth_pass.rst>`_
   * - f1
     - wge_top
     - GDS with the routed-database ECO, sign-off (open, every miss listed), in one make signoff
     - +1.7
     - 0
     - -0.4
     - 0
     - 0
     - 37,923
     - 5,888
     - `sixth pass <top_sixth_pass.rst>`_
   * - t7
     - wge_top
     - clock tree stage on f1's placement, trials of the tree scripts at fce71e9 to 2cef3ed, 3 threads
     - +52.5
     - -
     - -
     - -
     - -
     - -
     - -
     - `seventh pass <top_seventh_pass.rst>`_
   * - f2
     - wge_tile, wge_dequant
     - GDS, sign-off (tile PASS; dequantizer FAIL on clock slew, 65.1 ps at TT on 2 pins), in one make signoff from a fresh clone at fce71e9, stopped at the top's global route
     - +97.6, +76.4
     - 0
     - +5.7, +3.7
     - 0
     - 0
     - 26,932, 34,173
     - 3,534, 4,900
     - `seventh pass <top_seventh_pass.rst>`_
   * - f3
     - wge_tile
     - GDS, sign-off (PASS), in one make signoff from a fresh clone at 2cef3ed
     - +97.8
     - 0
     - +5.2
     - 0
     - 0
     - 26,894
     - 3,532
     - `seventh pass <top_seventh_pass.rst>`_
   * - f3
     - wge_dequant
     - GDS, sign-off (PASS), in the same run
     - +75.9
     - 0
     - +4.9
     - 0
     - 0
     - 34,098
     - 4,895
     - `seventh pass <top_seventh_pass.rst>`_
   * - f4
     - wge_tile
     - GDS, sign-off (PASS, after the bench fixes of 47aeb0c and 560d44e), in one make signoff from a fresh clone finished at 29cc986
     - +99.9
     - 0
     - +6.0
     - 0
     - 0
     - 26,893
     - 3,531
     - `eighth pass <top_eighth_pass.rst>`_
   * - f4
     - wge_dequant
     - GDS, sign-off (PASS), in the same run
     - +67.0
     - 0
     - +4.0
     - 0
     - 0
     - 33,980
     - 4,885
     - `eighth pass <top_eighth_pass.rst>`_
   * - f4
     - wge_top
     - GDS with the two-session ECO, sign-off (FAIL: clock slew on 4 pins, scan enable slew, scan output buffers, a tool item in shift mode, two stale pending rows; IR a tool item), checks (flat timing and clock latency fail)
     - +50.8
     - 0
     - +2.7
     - 0
     - 0
     - 38,313
     - 5,997
     - `eighth pass <top_eighth_pass.rst>`_
   * - t8
     - wge_top
     - clock tree stage on f4's placement with the shift-mode entry (C1, C6), 3 threads
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `eighth pass <top_eighth_pass.rst>`_
   * - f5
     - wge_tile
     - f4's layout (the same inputs, kept by content), sign-off again (PASS)
     - +99.9
     - 0
     - +6.0
     - 0
     - 0
     - 26,893
     - 3,531
     - `ninth pass <top_ninth_pass.rst>`_
   * - f5
     - wge_dequant
     - f4's layout, sign-off again (PASS)
     - +67.0
     - 0
     - +4.0
     - 0
     - 0
     - 33,980
     - 4,885
     - `ninth pass <top_ninth_pass.rst>`_
   * - f5
     - wge_top
     - GDS from synthesis at f19b931, the route stage from 346b7eb and the ECO with its clock leaf balance at 3574d3f, in one clone; sign-off (FAIL: setup -2.6 ps on one stream input, port skew 67.7 ps, clock slew on 23 pins; a tool item in shift mode and IR a tool item), checks (flat timing and clock latency fail)
     - -2.6
     - -2.6
     - +0.5
     - 0
     - 0
     - 39,457
     - 6,080
     - `ninth pass <top_ninth_pass.rst>`_
   * - t9
     - wge_top
     - tree stage with the distributor's clock gates by slice (branch gates, 2c9b634, not merged), on f5's partitions, 4 threads
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `ninth pass <top_ninth_pass.rst>`_
   * - f6
     - wge_tile
     - from a fresh clone of e123640, the same layout as f4's and f5's, sign-off (PASS)
     - +99.9
     - 0
     - +6.0
     - 0
     - 0
     - 26,893
     - 3,531
     - `tenth pass <top_tenth_pass.rst>`_
   * - f6
     - wge_dequant
     - from the same clone, the same layout as f5's, sign-off (PASS)
     - +67.0
     - 0
     - +4.0
     - 0
     - 0
     - 33,980
     - 4,885
     - `tenth pass <top_tenth_pass.rst>`_
   * - f6
     - wge_top
     - GDS from synthesis at e123640 (clock gates' levels taken out, reverted after), sign-off (FAIL: hold -63.5 ps at SS on scan paths below a flattened gate, two V1 spacing markers, clock slew on 20 pins; IR and a shift-mode item tool items), checks (flat timing and clock latency fail)
     - +48.1
     - 0
     - -63.5
     - 0
     - 2
     - 39,830
     - 6,100
     - `tenth pass <top_tenth_pass.rst>`_
   * - t10
     - wge_top
     - tree stage as at ba0d4f6 on f5's placement and partitions, 3 threads (top registers 497.1 to 553.0 ps at SS)
     - +49.2
     - -
     - 0.0
     - -
     - -
     - -
     - -
     - `tenth pass <top_tenth_pass.rst>`_
   * - t11
     - wge_top
     - tree stage without -no_insertion_delay: the tree builder stopped (signal 11 in its latency balancing)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `tenth pass <top_tenth_pass.rst>`_
   * - t12
     - wge_top
     - tree stage with the clock gates' one-load root buffers taken out (top registers 496.2 to 549.0 ps)
     - -
     - -
     - 0.0
     - -
     - -
     - -
     - -
     - `tenth pass <top_tenth_pass.rst>`_
   * - t13
     - wge_top
     - tree stage with root and small fan-out levels taken out below the gates, ICGx8DC wherever a gate lost a buffer (498.0 to 548.3 ps)
     - +54.5
     - -
     - 0.0
     - -
     - -
     - -
     - -
     - `tenth pass <top_tenth_pass.rst>`_
   * - t14
     - wge_top
     - tree stage with the rule of e123640 (497.2 to 548.2 ps; input skid registers 506.7 ps mean against 535.5)
     - +38.9
     - -
     - 0.0
     - -
     - -
     - -
     - -
     - `tenth pass <top_tenth_pass.rst>`_
   * - t15
     - wge_top
     - tree stage with the rule of 843572b (gate takeover within 120 um, long leaves split) on f5's placement and partitions, 4 threads (top registers 496.8 to 548.2 ps; input skid 508.8 ps mean against 535.5)
     - +39.0
     - -
     - 0.0
     - -
     - -
     - -
     - -
     - `eleventh pass <top_eleventh_pass.rst>`_
   * - f7
     - wge_tile
     - from a fresh clone of 843572b (the release 1.0 run), the same layout as f5's, sign-off (PASS; with --release, PASS)
     - +99.9
     - 0
     - +6.0
     - 0
     - 0
     - 26,893
     - 3,531
     - `eleventh pass <top_eleventh_pass.rst>`_
   * - f7
     - wge_dequant
     - from the same clone, the same layout as f5's, sign-off (PASS; with --release, PASS)
     - +67.0
     - 0
     - +4.0
     - 0
     - 0
     - 33,980
     - 4,885
     - `eleventh pass <top_eleventh_pass.rst>`_
   * - f7
     - wge_top
     - GDS from synthesis at 843572b (gate takeover within 120 um, long leaves split, scan inputs' shift repair), sign-off (FAIL: hold -13.0 ps at FF on 21 endpoints, four V1 spacing markers, clock slew on one pin, two stale pending rows; IR and a shift-mode item tool items), checks (flat timing and clock latency fail)
     - +60.2
     - 0
     - -13.0
     - 0
     - 4
     - 38,928
     - 6,033
     - `eleventh pass <top_eleventh_pass.rst>`_
   * - t16
     - wge_top
     - tree stage of branch maxima-icg4 (a801bb4: gates that drive only registers keep their ICGx4), as t15 (2 gates ICGx8DC in place of 130; top registers 496.8 to 548.2 ps)
     - +53.6
     - -
     - 0.0
     - -
     - -
     - -
     - -
     - `eleventh pass <top_eleventh_pass.rst>`_
   * - t17
     - wge_top
     - tree stage of 2de39a8 (maxima gates kept at ICGx4, leaves of 2 or 3 registers halved too), as t15 (2 gates ICGx8DC, 9 leaves split with 18 buffers; top registers 496.8 to 548.2 ps)
     - +53.6
     - -
     - 0.0
     - -
     - -
     - -
     - -
     - `twelfth pass <top_twelfth_pass.rst>`_
   * - e17
     - wge_top
     - ECO again on a copy of f7's routed top with a 30 ps functional hold margin, stopped before its routing (the repair stopped at its 5% limit with +8.5 ps and setup +12.9 ps on its reading, against f7's +15.0 and +32.5)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `twelfth pass <top_twelfth_pass.rst>`_
   * - f8
     - wge_tile
     - from a fresh clone of 580da75, the same layout as f7's, sign-off (PASS; with --release, PASS)
     - +99.9
     - 0
     - +6.0
     - 0
     - 0
     - 26,893
     - 3,531
     - `twelfth pass <top_twelfth_pass.rst>`_
   * - f8
     - wge_dequant
     - from the same clone, the same layout as f7's, sign-off (PASS; with --release, PASS)
     - +67.0
     - 0
     - +4.0
     - 0
     - 0
     - 33,980
     - 4,885
     - `twelfth pass <top_twelfth_pass.rst>`_
   * - f8
     - wge_top
     - GDS from synthesis at 580da75 (maxima gates at ICGx4, short long leaves halved, the leaf balance's joined nets estimated again), sign-off (FAIL: setup -25.2 ps on 9 stream inputs, hold -18.5 ps at FF on 33 endpoints and -17.6 ps in shift mode, the V1 row stale; clock slew 60.022 ps on one pin open; IR and a shift-mode item tool items), checks (flat timing and clock latency fail)
     - -25.2
     - -55.8
     - -18.5
     - 0
     - 0
     - 38,419
     - 5,955
     - `twelfth pass <top_twelfth_pass.rst>`_
   * - t18
     - wge_top
     - route stage of fef00f7 (upper clock nets at twice the width and spacing) on a copy of f8's build, beside f9's first start; stopped in the second pass of detailed routing (18,707 violations after the first, as f9's)
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - `thirteenth pass <top_thirteenth_pass.rst>`_
   * - t19
     - wge_top
     - tree stage of 532dff3 (a register on a branch net moves to a leaf), 4 threads, on f5's placement as t15 to t17 (one register moved, the ring node's core_request_data[6]; ring registers 515.8 ps, top registers 518.0 ps)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `thirteenth pass <top_thirteenth_pass.rst>`_
   * - f9
     - wge_tile
     - from a fresh clone of fef00f7, the same layout as f8's, sign-off (PASS; with --release, PASS); after the move to 1b9cdf6, every stage kept and sign-off PASS again
     - +99.9
     - 0
     - +6.0
     - 0
     - 0
     - 26,893
     - 3,531
     - `thirteenth pass <top_thirteenth_pass.rst>`_
   * - f9
     - wge_dequant
     - from the same clone, the same layout as f8's, sign-off (PASS; with --release, PASS); after the move, every stage kept and sign-off PASS again
     - +67.0
     - 0
     - +4.0
     - 0
     - 0
     - 33,980
     - 4,885
     - `thirteenth pass <top_thirteenth_pass.rst>`_
   * - f9 (first start)
     - wge_top
     - at fef00f7: f8's tree stage, route stage with upper clock nets at twice the width on M4 to M7; stopped in the ninth pass of detailed routing (726 markers after eight, 576 RECTONLY on M4 and M5)
     - -
     - -
     - -
     - 0
     - 726
     - -
     - -
     - `thirteenth pass <top_thirteenth_pass.rst>`_
   * - f9
     - wge_top
     - GDS from the same clone moved to 1b9cdf6 (upper clock nets at twice the spacing, the branch register moved to a leaf), top rebuilt from its tree stage, sign-off (FAIL: the setup and functional hold rows stale, signal slew 351.2 ps on one pin; shift-mode hold -17.6 ps at TT on one endpoint, clock slew 65.298 ps on 6 pins, IR and a shift-mode item open), checks (flat func timing passes, shift hold -32.5 ps at FF; clock latency passes in func mode, 568.2 ps mean and 607.7 ps max in shift mode)
     - +20.7
     - 0
     - -17.6
     - 0
     - 0
     - 38,075
     - 5,933
     - `thirteenth pass <top_thirteenth_pass.rst>`_
   * - f10
     - wge_tile
     - from a fresh clone of 6f03073 on a machine with no earlier build, moved to 360f098 after the partitions (same inputs), the same layout as f9's, sign-off (PASS; with --release, PASS)
     - +99.9
     - 0
     - +6.0
     - 0
     - 0
     - 26,893
     - 3,531
     - `ring node mends <ring_node_mends.rst>`_
   * - f10
     - wge_dequant
     - from the same clone, the same layout as f9's, sign-off (PASS; with --release, PASS)
     - +67.0
     - 0
     - +4.0
     - 0
     - 0
     - 33,980
     - 4,885
     - `ring node mends <ring_node_mends.rst>`_
   * - f10
     - wge_top
     - GDS from the same clone at 360f098 (the three RTL mends, f9's flow), sign-off (FAIL: the shift-mode hold and clock slew rows stale, functional hold -2.9 ps at SS on 2 endpoints; signal slew 336.7 ps on 4 pins, IR and a shift-mode item open), checks (flat setup passes, hold -2.9 ps at SS and -1.9 ps at FF in both modes; clock latency passes in func mode, test_clk 616.5 ps at most in shift mode)
     - +31.7
     - 0
     - -2.9
     - 0
     - 0
     - 36,943
     - 5,848
     - `ring node mends <ring_node_mends.rst>`_
   * - f11
     - wge_tile
     - from a fresh clone with f10's partition build folders copied (same inputs), every stage kept, sign-off (PASS)
     - +99.9
     - 0
     - +6.0
     - 0
     - 0
     - 26,893
     - 3,531
     - `register stop and rst_n <register_stop_rst_n.rst>`_
   * - f11
     - wge_dequant
     - the same clone, every stage kept, sign-off (PASS)
     - +67.0
     - 0
     - +4.0
     - 0
     - 0
     - 33,980
     - 4,885
     - `register stop and rst_n <register_stop_rst_n.rst>`_
   * - f11
     - wge_top
     - GDS from the same clone, built from synthesis at 89f483f (ring node mend, SLVT clock muxes and test_clk port buffer), hold stage after the ECO at f698b54, sign-off at e251544 (OPEN: ir, constrained), checks (flat timing passes in both modes; clock latency passes in func mode, test_clk 599.7 ps at most in shift mode)
     - +12.3
     - 0
     - +7.0
     - 0
     - 0
     - 36,293
     - 5,799
     - `register stop and rst_n <register_stop_rst_n.rst>`_
