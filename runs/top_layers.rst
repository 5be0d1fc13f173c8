Top routing layers and the partitions' M6
=========================================

Run t4 placed the top and built its tree, but its global routing did not
converge (11,299 overflowing places after 25 congestion iterations, run
stopped at 27 minutes; see `the top's clock tree <top_clock_tree.rst>`_).
This record covers the diagnosis and the change of the layer split that
followed, with runs g1 (global-route trials on the placed top of t4), r3
(both partitions rebuilt with the change) and p5 (the top's grid).

Where the overflow was (t4)
---------------------------

The congestion report of iteration 20 (4,297 overflowing places) was
binned by place: 13,644 of the overflow sat in the spine between the west
strip and the channel between the tile columns (x 30 to 120 um, y 100 to
120 um), the rest on nets pushed over the tiles, where the horizontal
capacity is 0. The nets were the activation broadcast, the error writes,
the scan chains and the clock nets of the distributor. The spine's 770
horizontal tracks of the plan leave out the broadcast and drain stages
placed in it, their pin access and rails, and the router's 25% derating.

Trials (g1)
-----------

A first trial took the M6 obstruction out of the partitions' masters in the
placed database with ``odb::dbBox_destroy``. The router's result was the
same to the via (4,890 overflows, 309,958 vias), with and without the
masters' M6 pin shapes too: reading the masters back showed the call had
left their obstructions in place, so those two trials tested nothing.

The trial that counts wrote the placed top as DEF and read it with
abstracts written by the new abstract script from the routed partitions of
r2 (M1 to M5 obstructed, M6 open but for the supply pins):

.. code-block:: text

   tile obs: LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              566819        126323           22.29%             0 /  0 /  0
   M4              585179         72284           12.35%             0 /  0 /  0
   M6              742425         60949            8.21%             0 /  0 /  0
   M7             1204166          6499            0.54%             0 /  0 /  0
   Total          4426492        496185           11.21%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:28

Change
------

Partitions route their signal nets on M1 to M5 (``MAX_ROUTING_LAYER``) and
keep M6 for their supply straps, which are their pins. The locked limits
hold a partition to M6 at most, and the requirements' "partitions use M1 to
M6, the top uses M7" stands: the top's nets over a partition now use M6
between its straps as well as M7. In r2 the partitions had used M6 for 125
and 37 units of global-route demand (0.08% and 0.02%), so the change cost
them nothing at global route.

Partitions (r3)
---------------

Both partitions routed on M1 to M5 with no global-route overflow (tile M5
at 5.9%, dequantizer at 15.6%) and no violation after detailed routing.
Their clock trees' insertion is 243 ps in both views. The tile passes
``signoff run`` again (setup +98.1 ps, hold +4.9 ps, IR 0.215%).

The top's grid (p5)
-------------------

With M6 open in the abstracts, pdngen drew all 86 of the top's M6 straps
across the partitions and their supply pins of the other net. M6 routing
blockages over the partitions while the grid is drawn cut the straps at the
partitions' edges (296 pieces, none over a partition), and the partitions
still get 160 to 384 M6 to M7 vias on each net from the M7 straps that cross
them. The blockages are removed after the grid, so that signal nets may use
M6 there.

The top routed (t11)
--------------------

Run t11 took the top from synthesis to GDS with the partitions of r3: the
tree stage (hold repair to 12% of the instances, 91 hold buffers moved off
the partitions before legalization), global routing with no overflow in
55 s, the stage's own repair (one hold buffer over a partition removed
again), and detailed routing in 1 h 28 min at 6 threads:

.. code-block:: text

   0th optimization 12635, 1st 1686, 2nd 1094, 3rd 217, 5th 170, 10th 115,
   12th 90, ... 64th 34 violations
   Metal Spacing on M5: inst:u_pll and pll_clk, pll_lock, pll_rst, pll_en,
   pll_div[0..11], ref_clk (two markers a pin)

All 34 remaining markers lie between the PLL's signal pins and the PLL
view's own M5 obstruction 24 nm beside them. ``signoff run`` on the top
then found a follow-pin rail at y 185.49 um across the whole die, through
tiles 0 and 2 (VDD shorted to VSS through them, four shorts to their M2
obstruction); the rows there are cut for the PLL's keep-out, and pdngen ran
that row edge's rail across the partitions. The grid step now cuts rails
over partitions (not yet rerun). The top's IR figure (2.34% on VDD, 5.44%
on VSS, worst in tiles 1 and 3 at the same x as the short) comes from the
layout with the short and is not a reading of the grid.
