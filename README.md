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

*Routed tile partition (cells; SRAMs on the east edge), run r2 at commit 6be7933.*

Status
------

The design is not signed off. Every level is routed to GDS in this pass (second session). Both
partitions are through a full `signoff run`: the tile passes (`SIGNOFF PASS`); the dequantizer
passes every check but one net's slew (18 pins at 324.2 ps against 320 ps, listed). TOP_STATUS
The partitions now route their signals on M1 to M5 and keep M6 for their supply straps, so that the
top routes east-west over them on M6 as well as north-south on M7: with only vertical M7 over the
partitions the top's global routing did not converge (run t4), and with M6 open it routed without
overflow (runs g1, t11). The RTL is frozen at commit 6be7933 for this pass (see below); since then
only simulation-only assertion code in the tile changed. Open items are listed in
[signoff/pending](signoff/pending), and the runs in [runs/](runs/README.rst).

TARGETS_TABLE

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
