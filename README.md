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

![Placed top level](doc/figures/wge_top_placed.png)

*Placed top level with its five partitions and the PLL (north-east), run p4 at commit 8a01608.*

Status
------

The design is not signed off. The RTL, testbench, constraints and flow are complete through
placement at every level: every level places at 1.176 ns with positive setup slack at the SS corner,
the testbench passes all twelve runs, and coverage and mutants pass. Clock trees, routing, GDS, the
full `signoff run` and the project's own physical checks (insertion delay, IR drop, halo and layer
check on routed wires, flat timing, scan shift and four-state simulations) have not been run yet.
Open items are listed in [signoff/pending](signoff/pending).

| Target (the specification's) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup slack >= 0 | placed: tile +37.3 ps, dequantizer +30.9 ps, top +95.2 ps (ideal clocks) | p4 |
| Hold at SS and FF | >= 0 | not measured (no clock tree yet) | - |
| Throughput | 16 MACs per cycle per column | 16.00 (96.00 at 6 columns) | bench workload |
| Tile size, estimate | about 24,000 cells | 24,820 placed at 6 columns | p4 |
| Dequantize-accumulate size, estimate | about 20,000 cells | 30,270 placed | p4 |
| Top logic size, estimate | about 11,000 cells | 27,575 placed | p4 |
| Starting utilization | 54% tile, 52% dequantizer | 54%, 52% at floorplan | p3 |
| SLVT share | at most 32% per level | tile 0.0%, dequantizer 0.2% after placement | p3 |
| Channels between partitions | at most 12 um | 11.88 um (floorplan) | p4 |
| PLL position and halo | within 10 um of the north edge, 6 um halo free of cells | 5.9 um; no cell in the halo after placement | p4 |
| Die outline | rectangle, about 3:2 | 331.3 x 227.9 um (1.45:1) | p4 |
| Clock insertion and skew | at most 595 ps, 100 ps | not measured | - |
| Static IR drop | 2% per rail (1.7% top, 0.3% partition) | not measured | - |
| Coverage | 90% of lines and branches | passes (signoff coverage) | bench |
| Mutants | 26 of 30, 14 of 20 in control | passes (signoff mutants) | bench |

Figures come from the runs named in [runs/](runs/README.rst), on the RTL, constraints and flow of commit 8a01608; the bench, coverage and mutants figures are rerun by CI on every landing.
Every figure that rests on the SRAMs' typical-only views is an estimate.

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
| `make place-wge_tile`, `make place-wge_dequant` | a partition through placement, in `build/LEVEL` |
| `make abstract-wge_tile`, `make abstract-wge_dequant` | a partition's LEF and Liberty from its placed database |
| `make place-wge_top` | the top through placement on the partitions' abstracts |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

`build/` is a work folder and is never committed. A stage's results are kept when the content of its
inputs is unchanged.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, `lib/` wrappers, `common/` FP32 units, `tile/`, `dequant/`, `top/` |
| `ip/npu_pll/` | the PLL's LEF, Liberty (SS, TT, FF) and simulation model |
| `tb/`, `model/`, `tests/` | testbench, macro models, Python reference model and generated cases |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | flow library and per-level settings, scan and check scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
