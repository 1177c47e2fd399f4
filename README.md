# DCE: deformable-convolution engine, ASAP7 hard macro

The DCE computes one deformable 3x3 convolution layer per job for the vision
clusters of an automotive camera NPU. It fetches an INT8 feature map, per-tap
sampling offsets, weights and requantization parameters over a 128-bit AXI4
read port, samples the map bilinearly at the offset positions, accumulates
8x8 output tiles in four MAC columns, and sends INT8 results on a 32-bit
AXI4-Stream. An AHB-Lite slave on a 250 MHz fabric clock holds the
configuration. The block is hardened flat in ASAP7 at 1,066 MHz with ten SRAM
macros (eight halo banks and two partial-sum register files).

![Routed DCE, release 1.1](doc/images/dce_eco.png)

Routed layout of release 1.1 (run 11 layout), drawn by `flow/picture.py`
without fill: halo macros (dark) in four columns of two on the west,
partial-sum macros near the east edge, and the twelve macro clock gates as
black squares (drawn larger than they are); flops coloured by unit: fetch
blue, bounding box cyan, halo green, sampler olive, MAC red, partial sums
orange, requantizer purple, stream pink, sequencer brown, configuration grey;
unnamed logic light grey.

## Release 1.1

Release 1.1 is release 1.0 with each of the twelve SRAM clock pins gated by
its access enable, made as a functional ECO on release 1.0's routed database
(DCE Specification, Section 10). Its outline, pins and LEF are release
1.0's. **Release 1.1 is tag `v1.1`:** the files of commit **122c4aa**,
which run 18 built and signed off, with that run's records, this README
and the open list emptied (below). Its layout is the one of commit 369d64b (run 11), which no later
commit changed.

**Release 1.1 is signed off by run 18: one `make signoff
SIGNOFF_FLAGS="--release -j 4"` from a clean clone of 122c4aa with an
empty build folder gave SIGNOFF PASS with the release bars for the ECO's
configuration (31 checks, faults 10 of 10, record 22 of 22) and for release
1.0's (30 checks, faults 14 of 14, record 22 of 22), and every own check of
both releases passed** (179 minutes, make exit status 0).

- Run 18 rebuilt release 1.0 and the ECO bit for bit (final DEFs
  683043a8... and 6090a327..., as in runs 11, 12 and 14). Its own,
  hand-off, four-state and equivalence checks of both releases passed with
  the figures of the targets table below; `runs/07_sram_gating.rst`,
  Section 4, gives its report lines
- Earlier whole runs of release 1.1: run 16 (`--record`, SIGNOFF PASS, 30
  checks) and run 17 (`--release` on run 14's clean-built tree, SIGNOFF
  PASS, 31 checks). The earlier clean-checkout runs did not sign off both:
  run 12 never started the ECO's sign-off run, and in run 14 the ECO's run
  failed on rtl and on a fault that ran out of time (mended in 7ca5c5a)
- Sign-off's rtl check has stopped in 2 of its 13 runs on these inputs
  (runs 11 and 14) and passed in the others (13, 15 to 18, both runs of 19,
  20 and 21). Its `tool:` row was taken off `signoff/pending` after run 18, as
  sign-off asks for a row under which nothing fails (below)

**Since v1.1:** commit d583e73 times the hand-off views at TT as well as at
SS and FF at a top level, with a release fault for each new corner. The
layouts and views are unchanged. Run 20 at that commit passed both
hand-off makes and both whole `--release` runs (`runs/08_handoff_typical.rst`).
**Run 21 signs off the present state from a clean checkout: one `make
signoff SIGNOFF_FLAGS="--release -j 4"` in a clean clone of 5cc5ee2 rebuilt
both layouts bit for bit, passed every hand-off check at SS, TT and FF, and
gave SIGNOFF PASS for the ECO (31 checks, faults 11 of 11, record 22 of 22)
and for release 1.0 (30 checks, faults 15 of 15, record 22 of 22), with
every own check of both passed** (91 minutes, make exit status 0;
`runs/09_clean_typical.rst`).

**How release 1.0 is still built:** its RTL, testbench and flow are
unchanged, so `make final` rebuilds its layout bit for bit (final DEF
SHA-256 683043a8..., as in runs 08 to 18), `make views` its views, and
`signoff run signoff/dce.toml` signs it off. The change exists only as
`eco/sram_clock_gating.patch`, which make applies to a copy in
`build/eco/source`, and as `eco/sram_clock_gates.tcl`, which runs on
release 1.0's final database. Release 1.0 was commit f6b8a8d (runs 09 and
10, `runs/06_release.rst`); its picture is `doc/images/dce_placed.png`.

**Closed:** whole-block idle power 6.6% of full load with the macros (61.5%
in release 1.0); full-load power 50.5 mW against 61.6 mW; macro clock edges
only with an access or a core reset; every macro clock pin within its
window against release 1.0; no hold buffer added; every release 1.0 target
on the ECO layout; LEF equal to release 1.0's; shift-mode timing views timed
at a top level; a bad input of each new check listed as a sign-off fault and
caught (runs 17 and 18); the one clean-checkout `make signoff` with SIGNOFF
PASS for both releases (run 18). `signoff/pending` is empty.

**Open, and known weaknesses:** nothing is open in `signoff/pending`.
Sign-off's rtl check gives different verdicts on the same RTL and layout:
the partial sums behind the recoded MAC registers move in few of its random
cycles, since random inputs seldom start a job (9 or 10 of 40 bits moved in the
passing runs of the ECO; release 1.0's check in run 18 moved 10). It
stopped in runs 11 and 14 (none moved) and passed in runs 13 and 15 to 21
(both runs of 19); the cause of the stops was not found. A later run in which it stops
ends in SIGNOFF FAIL. `make eco-eqcheck` proves the same netlist equal to
the patched RTL in full (EQUIVALENT in runs 11, 12, 14 and 18;
`runs/07_sram_gating.rst`, Section 4). Known weaknesses, each in
its run record: the macros' power rests on typical-only views (estimate);
the macro clock check judges the workload windows, which hold no core
reset, and counts an edge passed only by `scan_en` as a failure; the locked
partial-sum model's write-back check runs at its now gated write clock, so
it is judged at the next write; the core reset synchronizer shares a tap
with a macro gate and arrives 10.5 ps later than in release 1.0 (274.3 ps
at SS); halo bank 0 of copy 0 comes 4.3 ps later at FF, 0.7 ps inside its
budget; the weaknesses of release 1.0 remain (mutant 23 argued equivalent
without a proof, compare points of the rtl check on random cycles, gating
checks judged on RTL only). A bounded model check after run 21 (not
committed) found a gap in the argument for mutant 23: the bypass register
and the first lane stage both load during core reset, so in a reset from a
state with a single read pending the mutant's bit reaches a lane's stage-1
register. Whether it then reaches a port or a macro was not checked. An
unbounded proof of the functional cycles (PDR, 40 minutes) ended with no
answer, so the mutant stays unproved.

## Targets and results

Figures are from the release 1.1 layout (run 11 layout, rebuilt bit for bit
in runs 12, 14, 18 and 21). Sign-off figures are from run 11 (whole run started at
commit 665b7c9, ECO script of 691e67c) and own-check figures from the own
checks of run 11 on that layout, unless named; runs 16, 17, 18 (122c4aa) and 21 (5cc5ee2)
gave the same sign-off figures (the record did not change), and the own
checks of runs 14, 18 and 21 the same own-check figures. `runs/index.rst` lists
every run with its commit.

| Target | Specification | Result | Status | Source |
|---|---|---|---|---|
| Core clock | 1,066 MHz (938 ps) at SS, 5% OCV, 28 ps setup uncertainty | setup slack +29.8 ps at SS, +231.4 ps at TT, +286.9 ps at FF; shift +4,804.6 ps at SS | met | sign-off slack, run 11 |
| Hold | 8 ps uncertainty, SS and FF | +29.4 ps at SS, +18.1 ps at TT, +11.2 ps at FF, both modes | met | sign-off slack, run 11 |
| Port budgets | axi 375 ps, axis 420 ps, ahb and irq 2.0 ns of 4.0 ns, scan 2.0 ns in shift | budgets from the mean clock arrival; port skew 25.3 ps (limit 46.9 ps) | met | sign-off sdc, clocks, slack, run 11 |
| Clock tree | skew and slew within sign-off's limits | clock slew 35.2 ps (limit 60 ps) | met | sign-off clocks, run 11 |
| Insertion delay | at most 350 ps per corner | registers 231.1 / 243.6 / 274.3 ps at SS (min / mean / max), macros up to 304.8 ps; TT up to 220.5 ps, FF up to 172.5 ps | met | `make eco-insertion-delay`, run 11 |
| Macro clock pins | within 15 ps of release 1.0 at SS, at most 5 ps later at FF, at most 350 ps | SS -4.9 to +10.0 ps, FF -3.4 to +4.3 ps; latest 304.8 ps at SS | met | `make eco-macro-pins`, run 11 |
| Whole-block idle power | at most 15% of whole-block full load, macros included | 6.6% (3.346 of 50.486 mW at SS) | met | `make eco-block-power`, run 11 |
| Full-load power | not above release 1.0's | 50.486 mW against 61.627 mW (-18.1%) | met | `make eco-block-power`, run 11 |
| Whole-block partial power | reported | 70.7% (35.715 mW) | reported | `make eco-block-power`, run 11 |
| Macro clock edges | only in a cycle with an access or a core reset | 0 edges without either in the full, partial and idle windows of the ECO netlist; the bench's check passes on RTL and both netlists | met | `make eco-macro-clock`, run 11; sign-off bench and gatesim, run 11 |
| Standard-cell idle and partial power | at most 15% and 75% of full load | 7.9% and 71.2% | met | `make eco-power-ratios`, run 11 |
| SLVT share | at most 32% of cells | 5.4% | met | `make eco-layout-counts`, run 11 |
| Gated flops | at least 90% | 99.6% of 19,806 | met | `make eco-layout-counts`, run 11 |
| Scan | 8 chains, every flop | 8 chains of 2,475 flops flushed with no mismatch | met | `make eco-scan-flush`, run 11 |
| Frozen layout | pins, pin order, outline and placement of release 1.0 | no change but the 12 excepted buffers; 24 cells added, 0 moved, 71 nets rerouted | met | sign-off frozen, run 11 |
| Outline | 3:2 at 53% starting utilization; die at most 36,500 um2 (goal) | 232.5 x 156.6 um, 36,413 um2, as release 1.0 | met | sign-off goals and placement, run 11 |
| Static IR drop | at most 3% per rail | 1.77% (11.1 mV) on VDD, 1.67% on VSS at SS | met | sign-off ir, run 11 |
| Throughput | `bench_pass_cycles` at most 576 | 576 | met | sign-off goals, run 11 |
| Bit-exact outputs | against the reference model | 12 of 12 runs pass on the patched RTL, synthesized and final netlists | met | sign-off bench and gatesim, run 11 |
| Equivalence | netlists equal to the RTL | ECO's final netlist proved equal to the patched RTL and to the patched copy's synthesis | met | `make eco-eqcheck`, runs 11 and 18; sign-off equiv, runs 11 and 18 |
| RTL against final netlist | register by register | passed in runs 13 and 15 to 21 (223 of 59,911 compare points on random cycles, 30 or 31 partial-sum bits never moved); stopped in runs 11 and 14 (none moved); `make eco-eqcheck` proves it in full | met in runs 18 and 21; not repeatable (2 stops in 13 runs) | sign-off rtl, runs 11 and 13 to 21; `make eco-eqcheck`, runs 11, 12, 14, 18 |
| Four-state check | no control output unknown after reset | passes on the patched RTL | met | `make eco-xcheck`, run 11 |
| DRC and LVS | no class of error beyond a stock block's | no judged DRC violation on 77 of 384 windows (34,264 markers in 14 rules that stock blocks break too, not judged); LVS 7 of 7 | met | sign-off drc and lvs, run 11 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 99.3% branches; mutants 96.7% of all (29 of 30, survivor 23 as in release 1.0) and 100% of control (20 of 20) | met | sign-off coverage and mutants, run 11 |
| Hand-off views | LEF, Liberty and SDC agree with the layout | LEF equal to release 1.0's; functional views within 1.08 ps and shift views within 2.23 ps of the routed netlist at SS and FF; at TT (timed since d583e73) interface worst slacks within 0.3 ps and shift views within 2.16 ps; stand-alone SDC within 0.49 ps | met | `make eco-handoff-checks`, run 11; TT: runs 20 (d583e73) and 21 (5cc5ee2, clean checkout) |
| Sign-off faults | each listed fault fails its check | 10 of 10 caught with the release bars (runs 17 and 18), 11 of 11 with the TT fault of d583e73 (runs 20 and 21), and release 1.0's 15 of 15 (runs 20 and 21); 6 of 6 without them (run 16). Run 14: 9 of 10, the clean run of `macro_gates_open_power` out of time (mended in 7ca5c5a) | met | sign-off faults, run 21 (5cc5ee2), run 18 (122c4aa), run 17 (7ca5c5a), run 16 (8c7e555); run 14 (8c7e555) |
| Whole sign-off | SIGNOFF PASS for release 1.1 and release 1.0, in one clean-checkout `make signoff` | release 1.1: SIGNOFF PASS with the release bars (31 checks); release 1.0: SIGNOFF PASS with the release bars (30 checks); every own check of both passed; both final DEFs rebuilt bit for bit. Repeated with the TT hand-off checks by run 21 (5cc5ee2, 91 minutes). Earlier: release 1.1 passed in runs 16 and 17; the clean runs 12 and 14 did not sign off both | met | run 18 (122c4aa, `runs/07_sram_gating.rst`, Section 4); run 21 (5cc5ee2, `runs/09_clean_typical.rst`) |
| Size | about 48,000 placed cells planned; ten macros | 69,812 placed cells (release 1.0: 69,800) | above the plan | `make eco-layout-counts`, run 11 |

Sign-off's power check gives 69.7 mW at full load for release 1.1 (80.9 mW
for release 1.0), with the macro power that the specification states added
to the Liberty power. The hand-off views are described in the DCE
Integration Notes, Section 8, and in `doc/handoff.rst`. Release 1.0's
figures are in `runs/06_release.rst`, and beside release 1.1's in
`doc/handoff.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, hand-off note |
| `eco/` | the change of release 1.1: RTL and testbench patch, its design description, the ECO script and a deliberate test bug |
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
| `make ci` | the test command: model self-tests, case check, `signoff run --only lock,design,bench,coverage,mutants`, the same run's lock, design and bench checks on the patched copy of release 1.1, synthesis and placement, equivalence, `signoff run --early` on the placed DEF, sign-off's placement, macro and grid checks on the placed DEF, the floorplan check and the four-state check |
| `make bench` | all twelve testbench runs in Verilator |
| `make place` | synthesis, floorplan and placement |
| `make final` | the flow to the routed and filled GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout for both releases: release 1.0's GDS and views, the ECO and its views, both sets of hand-off checks, both whole sign-off runs (`SIGNOFF_FLAGS="--release -j 4"` for the release bars), and both sets of own checks, four-state checks and equivalence checks |
| `make eco-layout` | the ECO of release 1.1 on release 1.0's final database, to its GDS |
| `make eco-views` | release 1.1's views, with the shift-mode Liberty views |
| `make eco-bench` | the twelve testbench runs on the patched RTL, with the macro clock check |
| `make eco-checks` | release 1.1's own checks: layout counts, power ratios, whole-block power, macro clock edges, macro pin arrivals, insertion delay, scan flush |
| `make eco-handoff-checks` | release 1.1's hand-off checks, the shift-mode views at a top level and the LEF against release 1.0's |
| `make handoff-checks` | LEF abstract against the routed DEF, stand-alone constraints against the committed ones, Liberty views against the routed netlist at a top level at SS, TT and FF (about 10 minutes each) |
| `make cell-budget` | cells by unit and class of the netlist and each layout stage |
| `make hold-links` | hold buffers by the pin they pad and the clock gates on each scan link (a report) |
| `make checks` | power ratios, insertion delay and scan flush on the latest layout (about 30 minutes) |
| `make xcheck` | four-state power-on check of the control outputs |

Open items stand in `signoff/pending`.
