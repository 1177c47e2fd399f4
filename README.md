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

Routed layout of release 1.0 (commit f6b8a8d, the layout of run 08 rebuilt
bit for bit), drawn by `flow/picture.py` without fill: halo macros (dark) in
four columns of two on the west, partial-sum macros near the east edge;
flops coloured by unit: fetch blue, bounding box cyan, halo green, sampler
olive, MAC red, partial sums orange, requantizer purple, stream pink,
sequencer brown, configuration grey; unnamed logic light grey.

## Release 1.0

Release 1.0 is commit **f6b8a8d**. Its figures come from the layout that the
flow of that commit builds from the frozen RTL (RTL of 67836a7, flow settings
of 5e92659), which is the layout of run 08 bit for bit (same final DEF).

- Run 09: `signoff run signoff/dce.toml --release` on that layout in the
  working checkout of f6b8a8d: **SIGNOFF PASS**, 30 checks passed, four not
  applicable, all 14 listed faults caught, 131 minutes on 6 workers
- Run 10: `make signoff SIGNOFF_FLAGS="--release -j 7"` in a clean checkout
  of f6b8a8d with an empty build folder: rebuilt the same layout, wrote
  the views, passed the three hand-off checks, **SIGNOFF PASS** again, and
  passed the layout counts, power ratios, insertion delay, scan flush, cell
  budget, four-state check and equivalence check (188 minutes)

Records: `runs/06_release.rst` (release runs), `runs/05_scan_order.rst`
(run 08 and the closure of scan-link hold), `runs/index.rst` (all runs).
The one-page note for the NPU top is `doc/handoff.rst`; the DCE Integration
Notes hold its detail. Tool versions are in `tools/README.rst`.

**Closed:** every target of the table below; the outline goal of the locked
limits (36,413 of 36,500 um2); scan-link hold at its cause (hold buffers
8,352 to 2,642); the measured cell budget by class; testbench checks of the
clock-gating rules, each seen to fail on a deliberate test bug; stand-alone
hand-off constraints; the Liberty views and the LEF abstract compared with
the routed layout at a top level; a committed bad input of every own check,
listed as a sign-off fault. `signoff/pending` is empty.

**Open, and known weaknesses:** nothing in `signoff/pending`. Known
weaknesses, each in its run record: mutant 23 survives and is argued
equivalent at every point the specification defines, without a proof
(`runs/06_release.rst`, Section 5); 204 of 59,896 compare points of the
rtl check rest on 20,000 random cycles; the clock-gating checks judge the
RTL only, since the kit's clock-gate models in gate-level runs register no
gate, and the sampler-offset FIFO's per-entry gates, which exist only after
synthesis, are not checked; the Liberty views cover the functional mode
only; the SRAM macros have typical timing views only, so macro paths at SS
and FF and the macros' power are estimates; the latest macro clock pin at
SS arrives at 294.9 ps, 51.6 ps after the register mean; the routed ECO
added 775 hold buffers while one endpoint missed its 8 ps margin by 0.03 ps;
setup margin at SS is +31.8 ps (run 04 layout: +45.4 ps).

## Targets and results

Figures are from the release layout (run 08 layout, rebuilt in runs 09 and
10). Runs 09 and 10 are at commit f6b8a8d, run 08 at commit 5e92659, each in
`runs/index.rst`. Sign-off figures are from run 09 unless named; own-check figures from
the own checks of run 10, which gave the figures of run 08 to the last digit.

| Target | Specification | Result | Status | Source |
|---|---|---|---|---|
| Core clock | 1,066 MHz (938 ps) at SS, 5% OCV, 28 ps setup uncertainty | setup slack +31.8 ps at SS, +230.9 ps at TT, +287.7 ps at FF; shift +4,804.6 ps at SS | met | sign-off slack, run 09 |
| Hold | 8 ps uncertainty, SS and FF | +29.4 ps at SS, +18.1 ps at TT, +12.0 ps at FF, both modes | met | sign-off slack, run 09 |
| Port budgets | axi 375 ps, axis 420 ps, ahb and irq 2.0 ns of 4.0 ns, scan 2.0 ns in shift | budgets from the mean clock arrival; port skew 23.1 ps | met | sign-off sdc, clocks, slack, run 09; port skew from run 08, same layout |
| Clock tree | skew and slew within sign-off's limits | skew 35.9 ps, clock slew 35.2 ps (limit 60 ps) | met | sign-off clocks, run 08 (same layout), passed again in run 09 |
| Insertion delay | target 300 ps at SS, at most 350 ps per corner | core_clk registers 231.1 / 243.3 / 263.8 ps at SS (min / mean / max), macros up to 294.9 ps; TT up to 214.3 ps, FF up to 168.4 ps; fabric_clk mean 145.1 ps at SS | met | `checks/insertion_delay.py`, run 10 |
| SLVT share | at most 32% of cells | 5.4% | met | `checks/layout_counts.py`, run 10 |
| Gated flops | at least 90% | 99.6% of 19,806 | met | `checks/layout_counts.py`, run 10 |
| Outline | 3:2 at 53% starting utilization; die at most 36,500 um2 (goal) | 232.5 x 156.6 um, 36,413 um2; 54.7% of the core routed | met | sign-off goals and placement, run 09 |
| Layers | signals M1 to M7, M8 and M9 supply | no signal wire above M7; supply pins on M9 | met | sign-off routing, run 09 |
| Static IR drop | at most 3% per rail | 1.79% (11.3 mV) on VDD, 1.67% on VSS at SS | met | sign-off ir, run 08 (same layout), passed again in run 09 |
| Idle power | at most 15% of full load | 8.5% (2.198 of 25.917 mW, standard cells at SS) | met | `checks/power_ratios.py`, run 10 |
| Partial power | at most 75% of full load | 71.4% (18.509 mW) | met | `checks/power_ratios.py`, run 10 |
| Throughput | `bench_pass_cycles` at most 576 | 576 | met | sign-off goals, run 09 |
| Bit-exact outputs | against the reference model | 12 of 12 runs pass on RTL, synthesized and final netlists | met | sign-off bench and gatesim, run 09 |
| Clock-gating rules | gates open in core reset; operands and stages clocked only for a sample (DCE Specification, Sections 6.2 and 7.1) | 12 of 12 RTL runs pass the gating checks; five deliberate test bugs each fail | met | sign-off bench and faults, run 09 |
| Equivalence | netlists equal to the RTL | placed netlist proved equal to the RTL; final netlist equal to the synthesized one | met | `make eqcheck`, run 10; sign-off equiv, run 09 |
| RTL against final netlist | register by register | outputs, clocks, resets and macro inputs proved; 204 of 59,896 compare points not proved, and without difference in 20,000 random cycles | met | sign-off rtl, run 09 |
| DRC and LVS | no class of error beyond a stock block's | 0 detailed-router violations (run 08, same layout); sign-off's deck passes on 77 of 384 windows (34,256 markers in 14 rules that stock blocks break too, not judged); LVS 7 of 7 | met | sign-off drc and lvs, run 09 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 99.3% branches (`--only coverage -v` after run 09); mutants 96.7% of all (29 of 30) and 100% of control (20 of 20) | met | sign-off coverage and mutants, run 09 |
| Size | about 48,000 placed cells planned; ten macros | 61,270 cells synthesized, 69,800 placed (19,806 flops); the plan missed the netlist by 23%, see the DCE Specification, Section 8.1 | above the plan | sign-off size and placement, run 09; `make cell-budget`, run 10 |

Power at full load is 80.9 mW in sign-off's power check (run 09), of which
54.9 mW is the SRAM macros' Liberty power with the stated macro power added
(run 08, same layout).
The block is flat and has one level, so the check of flat timing across a
hierarchy does not apply. The hand-off views (`make views`) are described in
the DCE Integration Notes, Section 8, and in `doc/handoff.rst`.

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
| `make signoff` | everything from a clean checkout: GDS, views, hand-off checks, the whole sign-off run (`SIGNOFF_FLAGS="--release -j 7"` for the release bars), layout counts, own checks, cell budget, four-state check and equivalence |
| `make handoff-checks` | LEF abstract against the routed DEF, stand-alone constraints against the committed ones, Liberty views against the routed netlist at a top level (about 10 minutes each) |
| `make cell-budget` | cells by unit and class of the netlist and each layout stage |
| `make hold-links` | hold buffers by the pin they pad and the clock gates on each scan link (a report) |
| `make checks` | power ratios, insertion delay and scan flush on the latest layout (about 30 minutes) |
| `make xcheck` | four-state power-on check of the control outputs |

Open items stand in `signoff/pending`.
