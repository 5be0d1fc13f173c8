Machair-WGE
===========

Machair-WGE is the weight-gradient engine of a mobile training NPU. It computes a 32 x 12 block of a
layer's weight gradient, G[o][i] = s_o s_i sum_k E[o][k] A[i][k], from INT8 errors and activations
with FP32 scales. Four tile partitions hold 4 x 6 arrays of INT8 multiply-accumulates, one
dequantize-accumulate partition converts the partials to FP32, scales them and accumulates them, and
the top distributes the operands, arbitrates the drains, computes the next scales and holds the
register ring node and the PLL. It is built for ASAP7 at 850 MHz (1.176 ns) with 18 SRAMs and an
integrated PLL. The specification is in [doc/specification.rst](doc/specification.rst), the ports,
registers and stream formats in [doc/interface.rst](doc/interface.rst).

![Routed tile partition](doc/figures/wge_tile_routed.png)

*Routed tile partition (cells; SRAMs on the east edge), run e1 at commit 882d410 (the same picture as run r3's at fc02add).*

Status
------

The design is not signed off. Run e1 (see [runs/top_fifth_pass.rst](runs/top_fifth_pass.rst)) is the first
on a new machine whose build folder started empty: every level was built again from a fresh clone. Both
partitions pass their full sign-off again (`SIGNOFF PASS`, with the same figures as run c1), and the
top's full `signoff run` ends `SIGNOFF FAIL` (24 checks pass; slack and IR open; routing, clocks and electrical fail: routing only on the pending row of the marker that e1 no longer has, which is now removed, and clocks and electrical on the two new misses, which now have rows). New in this pass: the M5 straps beside the PLL's
pins are cut back from its halo, which clears the spacing marker of runs c1 and d1 (routing passes), and an
ECO stage on the routed top repairs hold with the routing's extracted parasitics in both modes and grows
clock drivers against clock slew. Shift-mode hold is now met; functional hold is down from -20.3 ps on
167 endpoints to -9.2 ps on 2. The ECO also left two misses that d1 did not have (core clock port skew
and two signal pins over the slew limit), and every failing item stands in [signoff/pending](signoff/pending)
with its figure and cause: a sign-off of the routing, clocks, electrical, slack and IR groups with the new list
ends `SIGNOFF PARTIAL` with routing passing and every other failing item on the list (the full run with the new list has not been run). Setup is met at every corner in both modes at the top (+46.4 ps), and DRC
and LVS pass.

Missed at the top, from the full sign-off of e1:

| Class | Miss | Cause |
|---|---|---|
| slack | hold -9.2 ps at FF on 2 endpoints in func mode (d1: -20.3 ps on 167, and -27.6 ps in shift mode) | not analysed; the ECO closed them in its own reading, with estimates for its new buffers' nets, and then routed every net again |
| clocks | clock slew over 60 ps at TT on 91 of 8,574 pins (worst 78.9 ps; d1: 144 and 74.4 ps) | leaf wires: a larger driver gained under 2 ps on most of them |
| clocks | core clock port skew 76.9 ps at SS (limit 58.8; d1 passed at 58.5) | the ECO's clock driver growth moved the mean and three port registers |
| electrical | signal slew over 320 ps at SS on 2 pins (worst u_distributor/err_wr_data[96] D, 393.5 ps) | no slew repair runs after the ECO's rerouting; not analysed |
| IR | 2.34% (VDD) and 5.45% (VSS) against 1.7% | tool: the check puts each partition's whole current on one M1 node at the centre of its pins (pending row); no own check stands in yet |

Flat across the levels (the project's checks), setup misses by 49.6 ps at SS on three scan-input paths
into tile 2 (scan_in[6] to u_tile2/activation_write_addr[0] SI, in func mode) and hold by 9.2 ps at FF
(9 endpoints); shift-mode flat figures cover only the registers outside gated groups (pending row
`top_flat_shift`). The core clock reaches its sinks at 461 to 686 ps from the PLL output at SS (mean
568.8 ps, cap 595 ps) with 224.9 ps of skew (100 ps allowed), so R14 is missed. Scan shift through all 16
chains passes on the final netlists, the four-state reset simulation passes, VDDA drop is 0.54%, and the
PLL halo check finds no cell and no engine net in the halo. The RTL is frozen at commit ded28f7 (see
below). The runs are in [runs/](runs/README.rst).

| Target (the specification's) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup slack >= 0 | tile +98.1 ps, dequantizer +63.2 ps; top +46.4 ps (sign-off, both modes, every corner); -49.6 ps flat across the levels on three scan-input paths into tile 2 (miss) | e1 |
| Hold at SS, TT and FF | >= 0 | tile +4.9 ps, dequantizer +3.5 ps (FF); top -9.2 ps (FF, func, 2 endpoints) at sign-off, shift mode met; -9.2 ps flat (FF, func) | e1 |
| Clock insertion from the PLL output, both modes | at most 595 ps | partitions 254 and 256 ps inside; flat core clock 461 to 686 ps at SS, mean 568.8 (miss); test_clk 603.4 ps on the sinks that the timer clocks (miss) | e1 |
| Clock skew over every flop and SRAM clock pin | at most 100 ps | partitions 43 and 47 ps inside; flat 224.9 ps at SS, 139.8 ps at FF (miss) | e1 |
| clk_out delay from the PLL output (hand-off figure) | stated | 171.9 ps at SS, 90.5 ps at FF (flat) | e1 |
| Static IR drop | 0.3% partition, 1.7% top | tile 0.22%, dequantizer 0.17%; top 2.34% (VDD) and 5.45% (VSS) (open: a tool item, see above) | e1 |
| VDDA drop at the PLL pins | at most 2% | 0.54% (3.4 mV) by the project's check | e1 |
| PLL halo and layer rule | no engine cell in the halo, no engine net over it below M8 | no cell and no engine net; each PLL net only on its own pin's track (the check fails on four planted faults) | e1 |
| SLVT share | at most 32% per level | tile 0.3%, dequantizer 0.4%, top 0.4% of cells | e1 |
| Throughput | 16 MACs per cycle per column | 16.00 (96.00 at 6 columns) | bench workload |
| Tile size, estimate | about 24,000 cells | 25,562 at synthesis, 26,646 placed | e1 |
| Dequantize-accumulate size, estimate | about 20,000 cells | 31,457 at synthesis, 34,481 placed (over) | e1 |
| Top logic size, estimate | about 11,000 cells | 23,196 at synthesis (over); 34,270 after routing with clock, repair and hold buffers | e1 |
| Channels between partitions | at most 12 um | 11.864 and 11.880 um | e1 |
| Die outline | rectangle, about 3:2 | 331.3 x 227.9 um (1.45:1) | e1 |
| Power | reported | 127.4 mW at SS on the workload run (top with partitions) | e1 |
| Coverage | 90% of lines and branches | 99.63% and 98.62% | e1 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 at the top; the three survivors cannot change an output ([runs/mutants.rst](runs/mutants.rst)) | e1 |

Run e1 built every level from a fresh clone on a new machine: the partitions at 882d410 (their files
have not changed since) and the top at d752c0e, brought forward to 603872a, f7c10ca and 32778fa for
the ECO and finish fixes, with the top's floorplan, placement and clock tree run a second time on the
same files (see the pending row `make_signoff` and the run's record). The top's sign-off figures here
are from its full run with `--record` at 32778fa, which wrote `runs/signoff.csv`; the partitions'
sign-off ran at 882d410 and f17ec4b, whose partition files are the same. Every figure that rests on
the SRAMs' typical-only views is an estimate.

![Routed top](doc/figures/wge_top_routed.png)

*Routed top (cells and fill; tiles in two rows with the spine between them, the dequantizer in the
east column, the PLL in the north-east corner), run e1 at commit 32778fa.*

### RTL freeze

The RTL is frozen at commit ded28f7. The last changes each came from a failing run or a finding: the
next-scale multiplier by a constant (slew limit after placement), the lane FIFOs sized from the drain
window, the gradient stream's controls gated while the PLL is unlocked (four-state simulation), the
Icarus-readable indexing in three top units, the lock qualifier's output gated by the PLL's
clear (gate-level simulation), at 3d20e6a core readiness taken into the ring domain by a plain
two-flop synchronizer, as the specification's crossing table gives it (the reset synchronizer used
before was cleared asynchronously and read as data by several registers of the ring's request
sequencer, found while writing the top's crossing entries), and at ded28f7 core readiness registered
in the lock qualifier ahead of that synchronizer (sign-off's crossing check of run c1 found the AND
of two core registers there able to glitch). Areas from which the outline is fixed, from the first
pass at 6be7933 (the changes since swap two flops for two others and add one):

| Level | Cells at synthesis | Placed cells | Cell area | Die | Utilization |
|---|---|---|---|---|---|
| wge_tile | 25,562 | 26,628 | 3,512 um2 | 95.148 x 108.000 um | 55.6% |
| wge_dequant | 31,457 | 34,451 | 4,921 um2 | 77.220 x 129.600 um | 55.9% |
| wge_top (own logic) | 23,048 | 23,319 | 4,647 um2 | 331.344 x 227.880 um | 75.4% with the partitions |

Tools
-----

The project needs the machine's `signoff` command (its sign-off), OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, Yosys with slang, Verilator and Icarus Verilog,
KLayout, and Python 3 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off.

Building and testing
--------------------

The test command, which CI runs, is

    make test

It runs `signoff run signoff/wge_top.toml --only lock,design,bench,coverage,mutants`. CI
(`.ci/run`) also places the tile, synthesizes the other levels, runs `signoff run --early` on
every level and holds the placed tile and the flow's settings to the floorplan and scan targets
(`scripts/check_targets.tcl`), which it also requires to fail on a bad input.

| Command | Result |
|---|---|
| `make gds-wge_tile`, `make gds-wge_dequant` | a partition through clock tree, routing and GDS, in `build/LEVEL` |
| `make abstract-wge_tile`, `make abstract-wge_dequant` | a partition's LEF and Liberty (SS, FF) from its routed database |
| `make gds-wge_top` | the partitions and their abstracts, then the top to GDS, with an ECO on its routed database (`eco-wge_top`: clock drivers against clock slew, hold in both modes from the extraction, every net routed again) |
| `make signoff` | every level to GDS, `signoff run` on each level, then the project's checks |
| `make checks` | the project's checks: scan shift and four-state simulations, flat timing, clock latency, PLL halo, area and SLVT, VDDA drop, the top's drop with each partition's current spread along its pins |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the top and the partitions, and the PLL's views, in `build/handoff` |
| `make picture-LEVEL` | the layout picture of a routed level in `doc/figures` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

`build/` is a work folder and is never committed. A stage's results are kept when the content of its
inputs is unchanged. `make signoff` was run from a fresh clone in run c1, and run e1 rebuilt every level from a fresh clone stage by stage (see the pending row `make_signoff`).

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, `lib/` wrappers, `common/` FP32 units, `tile/`, `dequant/`, `top/` |
| `ip/npu_pll/` | the PLL's LEF, Liberty (SS, TT, FF) and simulation model |
| `tb/`, `model/`, `tests/` | testbench, scan and four-state benches, macro models, Python reference model and generated cases |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | flow library and per-level settings, scan and check scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
