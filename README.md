# DCE: deformable-convolution engine, ASAP7 hard macro

The DCE computes one deformable 3x3 convolution layer per job for the vision
clusters of an automotive camera NPU. It reads an INT8 feature map, sampling
offsets, weights and requantization parameters over a 128-bit AXI4 read
port, samples the map bilinearly at the offset positions, accumulates 8x8
output tiles in four MAC columns and sends INT8 results on a 32-bit
AXI4-Stream. An AHB-Lite slave on a 250 MHz fabric clock holds the
configuration. The block is one flat ASAP7 macro at 1,066 MHz with ten SRAM
macros (eight halo banks and two partial-sum register files).

![Routed DCE, release 1.1.1](doc/images/dce_eco_errors.png)

Release 1.1.1 as routed, drawn by `make eco-errors-picture`
(`flow/picture.py` on its final DEF, with `--mark
'^u_seq\.copy_fill_|^u_config\.(done_gray_later|core_reset_reported_late)'`):
halo macros (dark) on the west, partial-sum macros near the east edge, flops
coloured by unit, and the 45 flops that release 1.1.1 added as black squares
(42 fill-region flops of `u_seq`, 3 fabric flops of `u_config`).

## Releases

Release 1.0 is commit f6b8a8d, signed off by runs 09 and 10
(`runs/06_release.rst`). Release 1.1 adds a clock gate on each of the
twelve SRAM clock pins as a functional ECO on release 1.0's routed database
(DCE Specification, Section 10). It was signed off at commit 122c4aa by run
18 and again at commit 20f87d2 by run 23 (`runs/07_sram_gating.rst`,
`runs/10_latency_retimed.rst`), and its outline, pins and LEF are release
1.0's.

Release 1.1.1 mends two faults that only error responses show: a sample
moved beside its halo copy's fill region, or any live sample of an empty
fill, read halo words that were never written, and DONE and ERROR of one
completion could reach EVENTS in different fabric cycles, or ERROR be lost
at a core reset (DCE Specification, Section 11). It is a functional ECO on
release 1.1's routed database, with release 1.0's outline, pins and LEF.

All three layouts are rebuilt bit for bit from this checkout: `make final`
gives release 1.0 (final DEF SHA-256 683043a8...), `make eco-layout`
applies `eco/sram_clock_gating.patch` to a copy and runs
`eco/sram_clock_gates.tcl` on release 1.0's final database (6090a327...),
and `make eco-errors-layout` applies `eco/error_responses.patch` after
release 1.1's patch and runs `eco/error_responses.tcl` on release 1.1's
final database (6154710c...).

**Releases 1.0, 1.1 and 1.1.1 are signed off at commit 46f24d8 by run 31.**
In a clean clone, one `make signoff SIGNOFF_FLAGS="--release -j 4"
CHECKS_THREADS=3` rebuilt the three layouts bit for bit and gave SIGNOFF PASS
with the release bars for each: release 1.0 with 29 checks passed and faults
15 of 15, release 1.1 with 30 and 11 of 11, release 1.1.1 with 30 and 12 of
12. Every own check of the three passed, and the make call ended with exit 0
after 205 minutes (`runs/13_signoff_all_releases.rst`). Release 1.1.1 was
first signed off at commit e9057c2 by run 28 (`runs/12_release_1_1_1.rst`).
The commits after 46f24d8 make `.ci/run` export PATH and FLOW_HOME when the
environment has none, and add the records. The run-by-run history is in
`runs/index.rst`.

## Targets and results

The figures are of the release 1.1.1 layout (commit 47394eb, final DEF
6154710c...), built in run 25 in the working checkout and rebuilt bit for
bit in runs 26, 27 (commit bb95eff), 28 (commit e9057c2) and 31 (commit
46f24d8). Sign-off figures are the record of run 25 (`runs/signoff.csv`),
which the runs with the release bars, 27, 28 and 31, matched. Own-check
figures are those of runs 27, 28 and 31, which agree. In the Run column, run
25 is the working checkout on the layout of 47394eb (sign-off record written
at 27dbdad), run 27 a clean clone at bb95eff, run 28 a clean clone at
e9057c2 and run 31 a clean clone at 46f24d8. Every target is closed for
release 1.1.1 except the planned size; what stays open is listed below the
table. The release 1.1 figures are in the DCE Specification, Section 11.4.

| Target | Specification | Result | Status | Run |
|---|---|---|---|---|
| Setup | 1,066 MHz at SS, 5% OCV | +29.8 ps SS, +230.1 ps TT, +286.8 ps FF | met | 25, 27, 28, 31 |
| Hold | SS and FF | +29.4 ps SS, +12.0 ps FF | met | 25, 27, 28, 31 |
| Port skew | 46.9 ps | 25.3 ps (core clock, func, SS) | met | 25, 27, 28, 31 |
| Clock slew | 60 ps | 45.7 ps | met | 25, 27, 28, 31 |
| Insertion delay | 350 ps | 305.2 ps (macros, SS) | met | 27, 28, 31 |
| Macro clock pins | 15 ps of 1.0 at SS, 5 ps later at FF | -4.9 to +10.3 ps, -3.4 to +4.3 ps | met | 27, 28, 31 |
| Whole-block idle power | 15% of full load | 6.6% (3.35 of 50.54 mW) | met | 27, 28, 31 |
| Full-load power | not above 1.0 | 50.54 against 61.63 mW | met | 27, 28, 31 |
| Macro clock edges | only with an access or a core reset | none without | met | 27, 28, 31 |
| Standard-cell idle, partial power | 15%, 75% | 7.9%, 71.2% | met | 27, 28, 31 |
| SLVT share | 32% | 5.4% of 70,297 cells | met | 27, 28, 31 |
| Gated flops | 90% | 99.6% (19,776 of 19,851) | met | 27, 28, 31 |
| Scan | 8 chains, every flop | 5 x 2,481 and 3 x 2,480, no mismatch | met | 27, 28, 31 |
| Frozen layout | pins, outline, placement of 1.1 | 485 cells added, 0 removed, resized or moved | met | 25, 27, 28, 31 |
| Die area | 36,500 um2 | 36,413 um2 | met | 25, 31 |
| IR drop | 3% | 1.77% | met | 25, 27, 28, 31 |
| Sign-off power | reported | 69.8 mW (release 1.1: 69.7 mW) | reported | 25, 27, 28, 31 |
| Throughput | 576 cycles a pass | 576 | met | 25, 27, 28, 31 |
| Throughput at 72 cycles of NoC latency | reported | 576 | reported | 25, 27, 28, 31 |
| Error responses | outputs of the reference model with the errored beat as zero | directed runs of Cases A to C pass; 16 of 16 bench items | met | 27, 28, 31 |
| DONE and ERROR of one completion | same fabric cycle | crossing unit bench, 354 cases | met | 27, 28, 31 |
| Equivalence | netlists equal to RTL | EQUIVALENT; sign-off equiv 6 of 6 | met | 27, 28, 31 |
| RTL against netlist | register by register | passes, all of `u_mac` on random cycles | met | 27, 28, 31 |
| Four-state check | no unknown control output | PASS | met | 27, 28, 31 |
| DRC and LVS | stock block's classes | no judged violation in 77 of 384 windows; LVS 7 of 7 | met | 25, 27, 28, 31 |
| Coverage | 90% | 99.7% lines, 99.3% branches | met | 25, 27, 28, 31 |
| Mutants | 85% and 70% | 29 of 30, 20 of 20; survivor 23 | met | 25, 27, 28, 31 |
| Hand-off views | agree with the layout | within 3.0 ps at SS, TT, FF (largest 2.47 ps) | met | 27, 28, 31 |
| Sign-off faults | each caught | 12 of 12 (run 27: 10 of 12 before e9057c2) | met | 28, 31 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, clean checkout; releases 1.0 and 1.1 too in run 31 | met | 28, 31 |
| Size | about 48,000 cells | 70,297 placed cells | above the plan | 27, 28, 31 |

## Open items and known weaknesses

`signoff/pending` is empty. Each weakness below is described in its run
record.

- Sign-off's rtl check rests on random cycles for about 230 compare points.
  Release 1.1.1's configuration leaves all of `u_mac` to them, because with
  only the 110 recoded MAC bits listed the check compared the product and
  total bits that they feed and found 37 different in run 25, every
  difference coming through the recoded bits. In runs 27, 28 and 31, 3 of
  the 40 upper partial-sum bits behind the list moved. Releases 1.0 and 1.1
  keep the list of 110 bits; in run 25 none of the 41 bits behind release
  1.1's list changed. `make eqcheck`, `make eco-eqcheck` and `make
  eco-errors-eqcheck` prove the netlists in full (`runs/index.rst`, Table 3).
- Mutant 23 survives. The reset case is proved closed. The proof of the
  functional case rests on one unproved property of the design, that no
  burst is outstanding while the core is idle, and on the NoC returning a
  single read (ARLEN 0) as one beat, as AXI4 requires (design review row D8,
  `make mutant-proof`, run 30).
- Macro power rests on typical-only views, so it is an estimate.
- The macro clock check's workload windows hold no core reset, and an edge
  passed only by `scan_en` counts as a failure.
- The partial-sum model's write-back check is judged at the next write.
- The testbench's gating checks judge RTL runs only.
- The ECO script's last step, which gives the new cells on a path within
  the setup margin their fastest threshold flavour, did not run in the final
  build, since setup met without it.
- 70,297 placed cells against about 48,000 planned.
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
| `make eco-errors-views` | hand-off views of release 1.1.1 |
| `make eco-errors-picture` | the picture above, from release 1.1.1's final DEF |
| `make eco-errors-own-checks` | release 1.1.1's own checks: hand-off, layout counts, power, scan, macro clocks, four-state, crossing and equivalence |
| `make eco-errors-function` | release 1.1.1's lock, design and bench checks |
| `make eco-errors-crossing` | the completion-crossing unit bench of release 1.1.1 |
