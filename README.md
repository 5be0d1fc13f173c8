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

*Routed tile partition (cells; SRAMs on the east edge), run f1 at commit 9ea2339 (the same layout as runs e1 and r3).*

Status
------

The design is not signed off. Run f1 (see [runs/top_sixth_pass.rst](runs/top_sixth_pass.rst)) is
one uninterrupted `make -k -j2 signoff` from a fresh clone at commit 9ea2339, which built every level
to GDS, ran `signoff run` on each and then the project's checks, in 229 minutes. Both partitions pass
their full sign-off (`SIGNOFF PASS`). The top ends `SIGNOFF OPEN`: 25 checks pass, and every item
that fails stands in [signoff/pending](signoff/pending) with its figure and cause. New in this pass,
the top's M8 and M9 supply straps run in bundles, which brought the top's drop from 5.45% to 2.03%
on VSS in sign-off and to 1.46% in the project's own drop check, and the ECO repairs hold with
15 ps of margin, which took functional hold from -9.2 ps to -0.4 ps but used up most of the setup
margin on the scan-input paths into tile 2.

Missed at the top, from the sign-off of f1:

| Class | Miss | Cause |
|---|---|---|
| slack | hold -0.4 ps at FF on 1 endpoint in func mode (e1: -9.2 ps on 2) | the ECO's repair could not reach its margin everywhere (RSZ-0064) and every net is routed again after it |
| clocks | clock slew over 60 ps at TT on 79 of 8,574 register pins (worst 79.7 ps) | leaf wires set the slew; the long clock nets of the top's tree are not split |
| clocks | core clock port skew 77.9 ps at SS (limit 58.8) | the ECO grew tree buffers above the port registers' leaves, and the tree is aimed at the partitions' latest registers |
| electrical | signal slew 343.2 ps at SS on 1 pin (limit 320) | no slew repair runs after the ECO routes every net again |
| IR | 2.03% on VSS against 1.7% (VDD passes) | tool: the check feeds each partition's current at the middle of each of its supply straps (pending row); the project's check with the current spread along the straps stands in and passes at 1.46% |

Flat across the levels (the project's checks), setup misses by 105.4 ps at SS on two scan-input paths
into tile 2 (in func mode, timed at the core clock), and hold by 4.8 ps at FF on 19 endpoints.
In shift mode the flat checks clock every register and SRAM through the open clock gates, and on
f1's databases hold misses by 49.8 ps at SS (38 endpoints) and 55.3 ps at FF (140), all between
registers of the top.
The core clock reaches its sinks at 467.0 to 703.0 ps from the PLL output at SS (mean 577.3 ps, cap
595 ps) with 236.1 ps of skew (100 ps allowed), so R14 is missed. The causes were traced in f1's
record: the tiles' SRAMs hang on the clock gates' tree, late gated groups and a long clock net at
the top, a tree target set by the partitions' latest registers, and the ECO's growth of tree
buffers. Two of the fixes were committed after f1 and have not yet run in full (see below). Scan
shift through all 16 chains passes on the final netlists, the four-state reset simulation passes,
VDDA drop is 0.54%, and the PLL halo check finds no cell and no engine net in the halo. The RTL is
frozen at commit ded28f7 (see below). The runs are in [runs/](runs/README.rst).

| Target (the specification's) | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup slack >= 0 | tile +98.1 ps, dequantizer +63.2 ps; top +1.7 ps (sign-off, both modes, every corner); -105.4 ps flat across the levels on two scan-input paths into tile 2 (miss) | f1 |
| Hold at SS, TT and FF | >= 0 | tile +4.9 ps, dequantizer +3.5 ps (FF); top -0.4 ps (FF, func, 1 endpoint) at sign-off, shift mode met; -4.8 ps flat (FF, func), -55.3 ps flat (FF, shift) | f1 |
| Clock insertion from the PLL output, both modes | at most 595 ps | partitions 254 and 256 ps inside; flat core clock 467.0 to 703.0 ps at SS, mean 577.3 (miss); test_clk 510.9 to 747.0 ps at SS over every sink, mean 620.9 (miss) | f1 |
| Clock skew over every flop and SRAM clock pin | at most 100 ps | partitions 42.9 and 47.3 ps over their registers, 117.7 ps in a tile with its SRAMs (miss); flat 236.1 ps at SS, 149.4 ps at FF (miss) | f1 |
| clk_out delay from the PLL output (hand-off figure) | stated | 177.3 ps at SS, 91.9 ps at FF (flat) | f1 |
| Static IR drop | 0.3% partition, 1.7% top | tile 0.22%, dequantizer 0.17%; top 2.03% on VSS in sign-off (open: a tool item, see above), 1.46% on VSS and 0.83% on VDD by the project's check | f1 |
| VDDA drop at the PLL pins | at most 2% | 0.54% (3.4 mV) by the project's check | f1 |
| PLL halo and layer rule | no engine cell in the halo, no engine net over it below M8 | no cell and no engine net; each PLL net only on its own pin's track (the check fails on four planted faults) | f1 |
| SLVT share | at most 32% per level | tile 0.3%, dequantizer 0.4%, top 0.4% of cells | f1 |
| Throughput | 16 MACs per cycle per column | 16.00 (96.00 at 6 columns) | bench workload |
| Tile size, planned | about 25,600 cells at synthesis | 25,562 at synthesis, 26,646 placed | f1 |
| Dequantize-accumulate size, planned | about 31,500 cells at synthesis | 31,457 at synthesis, 34,481 placed | f1 |
| Top logic size, planned | about 23,200 cells at synthesis | 23,196 at synthesis; 37,923 after routing with clock, repair and hold buffers | f1 |
| Channels between partitions | at most 12 um | 11.864 and 11.880 um | f1 |
| Die outline | rectangle, about 3:2 | 331.3 x 227.9 um (1.45:1) | f1 |
| Power | reported | 127.5 mW at SS on the workload run (top with partitions) | f1 |
| Coverage | 90% of lines and branches | 99.63% and 98.62% | e1 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 at the top; the three survivors cannot change an output ([runs/mutants.rst](runs/mutants.rst)) | e1 |

The figures of f1 come from its own sign-off runs (`signoff run --record`, which wrote
`runs/signoff.csv`) and checks at 9ea2339. The commits after it change only the documents and two
scripts that f1 did not run: `flow/lib/cts_repair.tcl` now hangs the SRAM and register-file clock
pins on the register tree (a trial of the tile to sign-off at 3 threads then missed hold by 2.9 ps at
FF on three SRAM write-data pins), and `flow/wge_top/eco_clock.tcl` grows only drivers of register
clock pins. Every figure that rests on the SRAMs' typical-only views is an estimate.

![Routed top](doc/figures/wge_top_routed.png)

*Routed top (cells and fill; tiles in two rows with the spine between them, the dequantizer in the
east column, the PLL in the north-east corner), run f1 at commit 9ea2339.*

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
| `make checks` | the project's checks: scan shift and four-state simulations, flat timing, scan input isolation, clock latency, PLL halo, area and SLVT, VDDA drop, the top's drop with each partition's current spread along its pins |
| `make check-scan-isolation` | the proof behind the functional mode's false paths from the scan ports' retiming flops: on the final netlists of all levels, each scan input reaches only SI pins through its one falling-edge retiming flop, every SE follows `scan_en` through buffers alone, and every scan master stores D with SE low (passed on f1's netlists before the retiming stage, and on placed netlists with the retiming stage; `check-scan-isolation-planted` fails it on three planted faults) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the top and the partitions, and the PLL's views, in `build/handoff` |
| `make picture-LEVEL` | the layout picture of a routed level in `doc/figures` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |
| `python3 scripts/unit_cells.py [--build DIR]` | the tables of cells by unit at synthesis in the specification (section Size), from each level's synthesized netlist |

`build/` is a work folder and is never committed. A stage's results are kept when the content of its
inputs is unchanged. Run f1 was one `make -k -j2 signoff` from a fresh clone, in 229 minutes on this machine.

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
