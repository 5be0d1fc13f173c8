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

*Routed tile partition (cells; SRAMs on the east edge), run r3 at commit fc02add.*

Status
------

The design is not signed off. Every level is routed to GDS in this pass. Both
partitions are through a full `signoff run`: the tile passes (`SIGNOFF PASS`); the dequantizer
passes every check but one net's slew (18 pins at 324.2 ps against 320 ps, listed: `SIGNOFF OPEN`). The top
(run t11) is placed, has its clock tree, is routed with no global-route overflow and 34 detailed-route
markers (all between the PLL's signal pins and the PLL view's own M5 obstruction), and has a GDS with
the partitions merged; its `signoff run` fails on crossings, routing, LVS (the short below), slack, clocks,
electrical, power, IR and levels, and passes 20 checks, DRC among them (157 of 782 windows drawn). In that run power and IR
could not read the tile's report, which a tile run was writing at the time; they were run again alone
(`--only power,ir,levels`, no sign-off): 127.3 mW, and the IR figure below. Scan shift through all 16
chains passes on the final netlists, the four-state reset simulation passes, VDDA drop is 0.54%.
Missed at the top: clock insertion (672 ps against 595) and skew (218 ps against 100), the rst_n bound
toward the ring domain (recovery -45.9 ps at sign-off), hold (-14.3 ps at SS, -18.6 ps at FF, mostly
scan inputs between chain neighbours in different clock groups), the clock slew of one distributor
leaf (351.6 ps against 320), 277 synchronizer crossings with no `[[crossing]]` entry, and a rail that
crossed tiles 0 and 2 and shorted VDD to VSS through them (the flow now cuts it; not yet rerun).
The partitions now route their signals on M1 to M5 and keep M6 for their supply straps, so that the
top routes east-west over them on M6 as well as north-south on M7: with only vertical M7 over the
partitions the top's global routing did not converge (run t4), and with M6 open it routed without
overflow (runs g1, t11). The RTL is frozen at commit 6be7933 for this pass (see below); since then
only simulation-only assertion code in the tile changed. Open items are listed in
[signoff/pending](signoff/pending), and the runs in [runs/](runs/README.rst).

| Target (the specification's) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup slack >= 0 | tile +98.1 ps, dequantizer +63.2 ps (signoff); top met in func mode at SS, TT and FF (signoff's slack check fails on hold, on rst_n's recovery and removal, and on shift-mode port paths), -49.3 ps flat across the levels | r3, t11 |
| Hold at SS, TT and FF | >= 0 | tile +4.9 ps, dequantizer +3.5 ps (FF); top -14.3 ps (SS), -18.6 ps (FF) at signoff, -20.9 ps flat (FF) | r3, t11 |
| Clock insertion from the PLL output, both modes | at most 595 ps | partitions 254 and 256 ps inside; flat core clock 672 ps at SS (miss), test_clk 629 ps on the sinks the timer clocks (miss) | r3, t11 |
| Clock skew over every flop and SRAM clock pin | at most 100 ps | partitions 43 and 47 ps inside; flat 218 ps at SS, 166 ps at FF (miss) | r3, t11 |
| clk_out delay from the PLL output (hand-off figure) | stated | 174.8 ps at SS, 90.6 ps at FF (flat) | t11 |
| Static IR drop | 0.3% partition, 1.7% top | tile 0.22%, dequantizer 0.17%; top 2.34% (VDD) and 5.44% (VSS), read on the layout with the rail short, so not a reading of the grid | r3, t11 |
| VDDA drop at the PLL pins | at most 2% | 0.54% (3.4 mV) on the routed top | t11 |
| PLL halo and layer rule | no engine cell in the halo, no engine net over it below M8 | no cell; only the PLL's own 17 nets in the keep-out, in the pin corridor (the project's check fails them, listed for review) | t11 |
| SLVT share | at most 32% per level | tile 0.3%, dequantizer 0.4%, top 0.4% of cells | r3, t11 |
| Throughput | 16 MACs per cycle per column | 16.00 (96.00 at 6 columns) | bench workload |
| Tile size, estimate | about 24,000 cells | 25,562 at synthesis, 26,646 placed | r3 |
| Dequantize-accumulate size, estimate | about 20,000 cells | 31,457 at synthesis, 34,481 placed (over) | r3 |
| Top logic size, estimate | about 11,000 cells | 23,048 at synthesis (over); 32,964 after routing with clock, repair and hold buffers | t11 |
| Channels between partitions | at most 12 um | 11.864 and 11.880 um | t11 |
| Die outline | rectangle, about 3:2 | 331.3 x 227.9 um (1.45:1) | t11 |
| Coverage | 90% of lines and branches | 99.63% and 98.14% | bench |
| Mutants | 26 of 30, 14 of 20 in control | the mutants check passes at every level | bench |

Figures of r3 come from `signoff run` on the partitions' layouts built at commit fc02add (RTL of
6be7933; the tile's assertion code changed at 4653bc0 without changing its netlist); figures of t11
from `signoff run` on the top's layout built at commit c85c3d7 (synthesis to the clock tree at ae2074f)
and from the project's checks (`scripts/`) on the final netlists and extraction of all levels. Every
figure that rests on the SRAMs' typical-only views is an estimate.

![Routed top](doc/figures/wge_top_routed.png)

*Routed top (cells and fill; tiles in two rows with the spine between them, the dequantizer in the
east column, the PLL in the north-east corner), run t11 at commit c85c3d7.*

### RTL freeze

The RTL is frozen for this pass at commit 6be7933. The last changes each came from a failing run: the
next-scale multiplier by a constant (slew limit after placement), the lane FIFOs sized from the drain
window, the gradient stream's controls gated while the PLL is unlocked (four-state simulation), the
Icarus-readable indexing in three top units, and the lock qualifier's output gated by the PLL's
clear (gate-level simulation). Areas from which the outline is fixed:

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
| `make gds-wge_top` | the partitions and their abstracts, then the top to GDS |
| `make signoff` | every level to GDS, `signoff run` on each level, then the project's checks |
| `make checks` | the project's checks: scan shift and four-state simulations, flat timing, clock latency, PLL halo, area and SLVT, VDDA drop |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the top and the partitions, and the PLL's views, in `build/handoff` |
| `make picture-LEVEL` | the layout picture of a routed level in `doc/figures` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

`build/` is a work folder and is never committed. A stage's results are kept when the content of its
inputs is unchanged. `make signoff` has not yet been run from a clean checkout.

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
