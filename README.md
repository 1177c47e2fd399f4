# DCE: deformable-convolution engine, ASAP7 hard macro

The DCE computes one deformable 3x3 convolution layer per job for the vision
clusters of an automotive camera NPU. It fetches an INT8 feature map, per-tap
sampling offsets, weights and requantization parameters over a 128-bit AXI4
read port, samples the map bilinearly at the offset positions, accumulates
8x8 output tiles in four MAC columns, and sends INT8 results on a 32-bit
AXI4-Stream. An AHB-Lite slave on a 250 MHz fabric clock holds the
configuration. The block is hardened flat in ASAP7 at 1,066 MHz with ten SRAM
macros (eight halo banks and two partial-sum register files).

![Routed DCE](doc/images/dce_placed.png)

Routed layout at commit ec5e935 (run 04), drawn by `flow/picture.py` without
fill: halo macros (dark) in four columns of two on the west, partial-sum
macros near the east edge; flops coloured by unit: fetch blue, bounding box
cyan, halo green, sampler olive, MAC red, partial sums orange, requantizer
purple, stream pink, sequencer brown, configuration grey; unnamed logic light
grey.

## Targets and results

The design is **signed off**. The layout of run 04 (flow at commit ec5e935,
RTL frozen at 67836a7) is routed to GDS, and the whole sign-off run on it
(run 06, at commit 7d284f6, recorded in `runs/signoff.csv`) ended in
SIGNOFF PASS with 28 checks passed and six not applicable. The project's own
checks pass on the same layout, and `signoff/pending` is empty. Each figure
names its run, and `runs/04_gated_signoff.rst` records how idle power and
the macro clocks were closed. One `make signoff` from a clean checkout of
commit 5adaa01 (run 07, 112 minutes on 8 threads) rebuilt the same layout
bit for bit, wrote the views, ended in SIGNOFF PASS and passed every own
check. Nothing is open in `signoff/pending`. Known weaknesses stay listed in
the run record: three mutants survive, 218 of 59,866 compare points of the
rtl check rest on random runs, and the Liberty views have not been timed in
a top-level run.

| Target | Specification | Result | Status | Source |
|---|---|---|---|---|
| Core clock | 1,066 MHz (938 ps) at SS, 5% OCV, 28 ps setup uncertainty | setup slack +45.4 ps at SS, +190.7 ps at TT, +258.9 ps at FF; shift +4,781.7 ps at SS | met | sign-off slack, run 06 on the run 04 layout (ec5e935) |
| Hold | 8 ps uncertainty, SS and FF | +34.6 ps at SS, +22.6 ps at TT, +11.5 ps at FF, both modes | met | sign-off slack, run 06 |
| Port budgets | axi 375 ps, axis 420 ps, ahb and irq 2.0 ns of 4.0 ns, scan 2.0 ns in shift | budgets from the mean clock arrival; port skew 24.5 ps | met | sign-off sdc, clocks, slack, run 06 |
| Insertion delay | target 300 ps at SS, at most 350 ps per corner | core_clk at most 263.0 ps SS, 194.1 ps TT, 155.2 ps FF (register means 239.4, 175.3, 139.6 ps) | met | `checks/insertion_delay.py`, run 04 layout; sign-off clocks, run 06 |
| SLVT share | at most 32% of cells | 5.1% (LVT 9.7%, RVT 85.2%) | met | `checks/layout_counts.py`, run 04 layout |
| Gated flops | at least 90% | 99.6% (19,734 of 19,806) | met | `checks/layout_counts.py`, run 04 layout |
| Outline | 3:2 at 53% starting utilization | 232.5 x 156.6 um die, 1.485:1; 52.4% at the floorplan, 56.7% routed | met | `flow/check_floorplan.py`, run 04 layout; sign-off placement, run 06 |
| Layers | signals M1 to M7, M8 and M9 supply | no signal wire above M7; supply pins on M9 | met | sign-off routing, run 06 |
| Static IR drop | at most 3% per rail | 1.77% (11.1 mV) worst rail at SS, with 2.0 and 1.5 mW per macro | met | sign-off ir, run 06 |
| Idle power | at most 15% of full load | 7.7% (2.05 of 26.80 mW, standard cells at SS) | met | `checks/power_ratios.py`, run 04 layout |
| Partial power | at most 75% of full load | 71.0% (19.03 mW) | met | `checks/power_ratios.py`, run 04 layout |
| Throughput | `bench_pass_cycles` at most 576 | 576 | met | sign-off goals, run 06 |
| Bit-exact outputs | against the reference model | 12 of 12 runs pass on RTL, synthesized and final netlists | met | sign-off bench and gatesim, run 06 |
| Equivalence | netlists equal to the RTL | synthesized and placed netlists proved; final netlist equal to the synthesized one | met | `make eqcheck` and `make eqcheck-synth` at ec5e935; sign-off equiv, run 06 |
| RTL against final netlist | register by register | outputs, clocks, resets and macro inputs proved; 19,668 of 19,886 next states proved, the rest without difference in 64 random runs | met | sign-off rtl, run 06 |
| DRC and LVS | no class of error beyond a stock block's | 0 violations; LVS 7 of 7 | met | sign-off drc and lvs, run 06 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 99.3% branches; 96.7% and 90% | met | sign-off coverage and mutants, run 06 |
| Size | about 48,000 cells, ten macros | 61,270 cells synthesized, 75,074 placed, `COLUMNS` = 4 | above the estimate (run 01) | sign-off size and placement, run 06 |

Power at full load is 81.7 mW in sign-off's power check, of which 54.9 mW
is the SRAM macros' Liberty power with the stated macro power added. The
block is flat and has one level, so the check of flat timing across a
hierarchy does not apply. The hand-off views (`make views`) are described
in the DCE Integration Notes, Section 8.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; top module `dce` |
| `model/` | bit-exact Python reference model and the test case generator |
| `tests/cases/` | generated test cases (memory images and expected streams) |
| `tb/` | self-checking testbench, macro and cell models, local run makefile |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings, floorplan, macro, pin, grid and scan hooks, layout checks |
| `checks/` | own checks of targets that sign-off does not measure |
| `tools/` | synthesis script and make includes of the team's tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |

## Use

The sign-off command `signoff` is a tool that the project needs; it judges
what the project builds. The tools of `tools/README.rst` must be installed.

| Command | What it does |
|---|---|
| `.ci/run` | continuous integration: installs what it uses and runs `make ci` |
| `make ci` | the test command: model self-tests, case check, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and placement, equivalence, `signoff run --early` on the placed DEF, sign-off's placement, macro and grid checks on the placed DEF, the floorplan check and the four-state check |
| `make bench` | all twelve testbench runs in Verilator |
| `make place` | synthesis, floorplan and placement |
| `make final` | the flow to the routed and filled GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout: GDS, views, the whole sign-off run and the own checks |
| `make checks` | power ratios, insertion delay and scan flush on the latest layout (about 30 minutes) |
| `make xcheck` | four-state power-on check of the control outputs |

Open items stand in `signoff/pending`.
