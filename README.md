# DCE: deformable-convolution engine, ASAP7 hard macro

The DCE computes one deformable 3x3 convolution layer per job for the vision
clusters of an automotive camera NPU. It reads an INT8 feature map, sampling
offsets, weights and requantization parameters over a 128-bit AXI4 read
port, samples the map bilinearly at the offset positions, accumulates 8x8
output tiles in four MAC columns and sends INT8 results on a 32-bit
AXI4-Stream. An AHB-Lite slave on a 250 MHz fabric clock holds the
configuration. The block is one flat ASAP7 macro at 1,066 MHz with ten SRAM
macros (eight halo banks and two partial-sum register files).

![Routed DCE, release 1.1](doc/images/dce_eco.png)

Release 1.1 as routed, drawn by `flow/picture.py`: halo macros (dark) on the
west, partial-sum macros near the east edge, the twelve macro clock gates as
black squares, and flops coloured by unit.

## Releases

Release 1.0 is commit f6b8a8d, signed off by runs 09 and 10
(`runs/06_release.rst`). Release 1.1 adds a clock gate on each of the
twelve SRAM clock pins as a functional ECO on release 1.0's routed database
(DCE Specification, Section 10). It is commit 122c4aa, signed off by run 18
(`runs/07_sram_gating.rst`), and its outline, pins and LEF are release
1.0's. Both layouts are rebuilt bit for bit from this checkout: `make final`
gives release 1.0 (final DEF SHA-256 683043a8...), and `make eco-layout`
applies `eco/sram_clock_gating.patch` to a copy and runs
`eco/sram_clock_gates.tcl` on release 1.0's final database (6090a327...).

The present state, commit 20f87d2, is signed off by run 23. One `make
signoff SIGNOFF_FLAGS="--release -j 4"` from a clean checkout rebuilt both
layouts bit for bit and gave SIGNOFF PASS for release 1.1 (31 checks,
faults 11 of 11) and release 1.0 (30 checks, faults 15 of 15), with every
own check passed (`runs/10_latency_retimed.rst`). The commits after it add
the formal checks of mutant 23, which `make signoff` does not run, and the
records. The run-by-run history is in `runs/index.rst`.

Release 1.1.1 mends two faults that only error responses show: a sample
moved beside its halo copy's fill region, or any live sample of an empty
fill, read halo words that were never written, and DONE and ERROR of one
completion could reach EVENTS in different fabric cycles, or ERROR be lost
at a core reset (DCE Specification, Section 11). It is a functional ECO on
release 1.1's routed database: `make eco-errors-layout` applies
`eco/error_responses.patch` after release 1.1's patch and runs
`eco/error_responses.tcl`. **Release 1.1.1 is not signed off.** Its bench,
crossing unit bench and ECO layout (setup +17.2 ps at SS, hold +12.2 ps at
FF) are from run 24 (`runs/11_error_responses.rst`); its whole sign-off run
was not run, and `signoff/pending` lists what is open.

## Targets and results

The figures are from the release 1.1 layout, built in run 11 (commit
665b7c9) and rebuilt bit for bit in runs 12, 14, 18, 21 and 23 (commit
20f87d2). Sign-off figures equal the record of run 11 (`runs/signoff.csv`),
which the later whole runs matched. Run 22 is the working checkout at
20f87d2.

| Target | Specification | Result | Status | Run |
|---|---|---|---|---|
| Setup | 1,066 MHz at SS, 5% OCV | +29.8 ps SS, +231.4 ps TT, +286.9 ps FF | met | 11, 23 |
| Hold | SS and FF | +29.4 ps SS, +11.2 ps FF | met | 11, 23 |
| Port skew | 46.9 ps | 25.3 ps | met | 11 |
| Clock slew | 60 ps | 35.2 ps | met | 11 |
| Insertion delay | 350 ps | 304.8 ps (macros, SS) | met | 11, 23 |
| Macro clock pins | 15 ps of 1.0 at SS, 5 ps later at FF | -4.9 to +10.0 ps, -3.4 to +4.3 ps | met | 11, 23 |
| Whole-block idle power | 15% of full load | 6.6% (3.35 of 50.49 mW) | met | 11, 23 |
| Full-load power | not above 1.0 | 50.49 against 61.63 mW | met | 11, 23 |
| Macro clock edges | only with an access or a core reset | none without | met | 11, 23 |
| Standard-cell idle, partial power | 15%, 75% | 7.9%, 71.2% | met | 11, 23 |
| SLVT share | 32% | 5.4% | met | 11 |
| Gated flops | 90% | 99.6% | met | 11 |
| Scan | 8 chains, every flop | 8 x 2,475, no mismatch | met | 11, 23 |
| Frozen layout | pins, outline, placement of 1.0 | 24 cells added, 0 moved | met | 11 |
| Die area | 36,500 um2 | 36,413 um2 | met | 11 |
| IR drop | 3% | 1.77% | met | 11, 23 |
| Sign-off power | reported | 69.7 mW (release 1.0: 80.9 mW) | reported | 11, 23 |
| Throughput | 576 cycles a pass | 576 | met | 23 |
| Throughput at 72 cycles of NoC latency | reported | 576 | reported | 23 |
| Bit-exact outputs | reference model | 12 of 12 runs, RTL and netlists | met | 23 |
| Equivalence | netlists equal to RTL | EQUIVALENT | met | 23 |
| RTL against netlist | register by register | passes on both; 209 and 217 points on random cycles | met; stopped in runs 11, 14 | 22, 23 |
| Four-state check | no unknown control output | PASS | met | 23 |
| DRC and LVS | stock block's classes | no judged violation in 77 of 384 windows; LVS 7 of 7 | met | 11, 23 |
| Coverage | 90% | 99.7% lines, 99.3% branches | met | 23 |
| Mutants | 85% and 70% | 29 of 30, 20 of 20; survivor 23 | met | 23 |
| Hand-off views | agree with the layout | within 3.0 ps at SS, TT, FF | met | 23 |
| Sign-off faults | each caught | 11 of 11 (1.1), 15 of 15 (1.0) | met | 23 |
| Whole sign-off | SIGNOFF PASS, both releases | PASS, PASS | met | 23 |
| Size | about 48,000 cells | 69,812 placed cells | above the plan | 11 |

## Open items and known weaknesses

`signoff/pending` lists three open items of release 1.1.1: its whole
sign-off run, its equivalence check (INCONCLUSIVE after 1,800 s) and its
power checks, whose workload traces still run release 1.0's testbench. The
table above is of release 1.1. Each weakness below is described in its run
record.

- Sign-off's rtl check rests on random cycles for about 210 compare points
  and stops when nothing behind `[[retimed]]` moves. It stopped in runs 11
  and 14 and has passed in every run since (`runs/index.rst`, Table 3);
  with the list of recoded bits 8 or 9 of about 40 bits move, as before.
  `make eqcheck` and `make eco-eqcheck` prove the netlists in full.
- Mutant 23 survives. The reset case is proved closed, and the proof of
  the functional case rests on three unproved assumptions (design review
  row D8, `make mutant-proof`).
- Macro power rests on typical-only views, so it is an estimate.
- The macro clock check's workload windows hold no core reset, and an edge
  passed only by `scan_en` counts as a failure.
- The partial-sum model's write-back check is judged at the next write.
- The testbench's gating checks judge RTL runs only.
- 69,812 placed cells against about 48,000 planned.
- `make final` reruns release 1.0's phony finishing targets (same result,
  some minutes).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, hand-off note |
| `rtl/` | SystemVerilog RTL, top module `dce` |
| `model/` | reference model and test case generator |
| `tests/` | generated cases and sign-off fault inputs |
| `tb/` | testbench, macro and cell models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings, floorplan, macro, pin, grid and scan scripts |
| `eco/` | the changes of releases 1.1 and 1.1.1 and their faults |
| `checks/` | own checks of targets that sign-off does not measure |
| `tools/` | make includes and scripts of the team's tools (`tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and run records |

## Use

The installed `signoff` command is a tool that the project needs, and the
tools listed in `tools/README.rst` must be installed.

| Command | What it does |
|---|---|
| `.ci/run` | CI: installs its packages and runs `make ci` |
| `make ci` | the test command: model, cases, sign-off's lock, design, bench, coverage and mutants, release 1.1.1's bench and crossing bench, placement, equivalence, early and placed checks, floorplan and four-state checks |
| `make bench` | the twelve testbench runs |
| `make final` | release 1.0 to GDS |
| `make eco-layout` | release 1.1 to GDS |
| `make views` | hand-off views of release 1.0 (`make eco-views` for 1.1) |
| `make signoff` | releases 1.0, 1.1 and 1.1.1 from a clean checkout, with their sign-off runs and own checks |
| `make eco-checks` | release 1.1's own checks |
| `make handoff-checks` | hand-off views against the layout at SS, TT and FF |
| `make mutant-proof` | formal checks of mutant 23 (outside CI) |
| `make eco-errors-layout` | release 1.1.1 to GDS |
| `make eco-errors-function` | release 1.1.1's lock, design and bench checks |
| `make eco-errors-crossing` | the completion-crossing unit bench of release 1.1.1 |
