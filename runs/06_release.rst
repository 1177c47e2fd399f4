..
   ===========================================================================
   06_release.rst : release 1.0 sign-off runs
   ===========================================================================

===================================
Runs 09 and 10: Release 1.0
===================================

1 What was run
==============

Release 1.0 is commit f6b8a8d. It holds the frozen RTL of commit 67836a7,
the flow of commit 5e92659 (scan order by clock gate, derived hold margins),
the testbench's clock-gating checks, the stand-alone hand-off constraints,
the hand-off checks and a listed bad input for every own check. No file that
the layout is built from changed after 5e92659, and both builds below gave
the final DEF of run 08 bit for bit (SHA-256 683043a8...) and the same final
netlist.

- Run 09: ``make final`` and ``make views`` in the working checkout of
  f6b8a8d, then ``signoff run signoff/dce.toml --release -j 6`` on that
  layout, with nothing in ``signoff/pending``. 131 minutes.
- Run 10: ``make signoff SIGNOFF_FLAGS="--release -j 7"`` in a clean clone of
  f6b8a8d with an empty build folder: synthesis, the flow to GDS, the
  views, the hand-off checks, the whole sign-off run with the release bars,
  the layout counts, the own checks, the cell budget, the four-state check
  and the equivalence check. 188 minutes.

The two ran side by side on the same machine. Each figure below names the
run that made it.

2 Sign-off, run 09
==================

Run 09 took 131 minutes on 6 workers and ended as follows (lines of the
report, notes left out but for those named):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  lvs          7 of 7 items passed, 596 s
   PASS  equiv        6 of 6 items passed, 681 s
   PASS  bench        16 of 16 items passed, 1047 s
   PASS  slack        45 of 45 items passed, 1358 s
   PASS  coverage     3 of 3 items passed, 1637 s
   PASS  power        4 of 4 items passed, 2209 s
   PASS  gatesim      24 of 24 items passed, 2517 s
   PASS  ir           2 of 2 items passed, 2613 s
   PASS  clocks       13 of 13 items passed, 2816 s
   PASS  drc          3 of 3 items passed, 2963 s
   PASS  mutants      2 of 2 items passed, 3107 s
           note: survivor 23 (all): rtl/dce_fetch.sv:1109: bit 0 of a
           constant inverted in 'single_mask[3] ? neighbour_d : 64'd0'
   PASS  rtl          7 of 7 items passed, 3901 s
           note: not a full proof: 204 of 59896 compare points rest on
           20000 random cycles
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       14 of 14 items passed, 3924 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The other 13 checks (design, structure, grid, placement, crossings, macros,
electrical, parasitics, corners, routing, exceptions, constrained and sdc)
passed as well. With ``--release`` nothing was open, the faults
check ran all 14 listed faults, the release ones included, and each turned
its check from pass to fail, and the record check found all 22 main figures
within 2% of ``runs/signoff.csv`` (recorded by run 08).

3 Make signoff from a clean checkout, run 10
============================================

Run 10 took 188 minutes (wall clock, beside run 09 for its first 130
minutes) and no step failed, so the target ended without error. It rebuilt
the layout of run 08 bit for bit (final DEF and netlist), wrote the 15 view
files, and gave these lines:

::

   PASS handoff_lef: the abstract matches the routed layout and the floorplan
   PASS handoff_sdc: 6 files stand alone and time their ports as the committed constraints do
   PASS handoff_top: every port's slack through the timing views within 3.0 ps of the netlist with its parasitics
   PASS  bench        16 of 16 items passed, 1156 s
   PASS  slack        45 of 45 items passed, 730 s
   PASS  gatesim      24 of 24 items passed, 2255 s
   PASS  mutants      2 of 2 items passed, 2664 s
   PASS  rtl          7 of 7 items passed, 3604 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       14 of 14 items passed, 3938 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  SLVT share 5.4% of 69800 cells (LVT 12.0%, RVT 82.6%), at most 32%
   PASS  gated flops 99.6% (19734 of 19806), at least 90%
   PASS power_ratios idle/full   8.5% (limit 15%)
   PASS power_ratios partial/full  71.4% (limit 75%)
   PASS insertion_delay: 3 corners within 350 ps
   PASS scan_flush: 8 chains shifted at 100 MHz in shift mode
   Standard cells as placed                          69,800   12,777.2   +2,255.3
   XCHECK PASS
   equivalence of the placed netlist: exit 0

The other 21 checks of the sign-off run passed as in run 09, and the
mutant run left the same single survivor. The hand-off checks gave the same
margins as on run 08: stand-alone constraints within 0.49 ps of the
committed ones at SS, and every port's slack through the Liberty views
within 0.4 ps of the routed netlist's at SS and FF.

4 Figures
=========

The sign-off figures of runs 09 and 10 equal those of run 08 (Record
``05_scan_order.rst``), as the layout is the same: setup slack +31.8 ps at
SS, +230.9 ps at TT and +287.7 ps at FF in the functional mode, +4,804.6 ps
at SS in shift mode; hold slack +29.4 ps at SS, +18.1 ps at TT and +12.0 ps
at FF in both modes; die 36,413 um2 against the 36,500 um2 goal. The
mutant run, now with the testbench's gating checks, caught 29 of 30 drawn
mutants of all logic (96.7%) and 20 of 20 of the control logic (100%);
13 drawn mutants were set aside by the tool's rule and redrawn. The survivors 101 and 104 of runs 06 and 08 were
caught: 101 (MAC tree gate 1 not held open in reset) by
``test=registers``, 104 (stream entry gate 14 opened without a result) by
``test=jobs +case=quadrant``.

The release run prints no figures of passed items. The coverage figures
come from ``signoff run --only coverage -v`` in the same checkout after run
09: 99.683% of lines (1,574 of 1,579) and 99.329% of branches (592 of
596).

The own checks ran on the run 09 layout in the same checkout (``make
layout-counts``, ``make cell-budget``, ``make -j3 checks``) and gave the
figures of run 08 to the last digit:

::

   PASS  SLVT share 5.4% of 69800 cells (LVT 12.0%, RVT 82.6%), at most 32%
   PASS  gated flops 99.6% (19734 of 19806), at least 90%
        window       total  internal switching   leakage   clock    macros
        full      25.917mW  15.117mW  10.266mW   0.534mW   23.3%  35.710mW
        partial   18.509mW  10.569mW   7.381mW   0.559mW   26.2%  35.717mW
        idle       2.198mW   0.721mW   0.805mW   0.671mW   74.8%  35.703mW
   PASS power_ratios idle/full   8.5% (limit 15%)
   PASS power_ratios partial/full  71.4% (limit 75%)
   PASS insertion_delay SS all       sinks  19537  min  228.1 ps  max  294.9 ps  mean  243.3 ps
   PASS insertion_delay TT all       sinks  19537  min  166.0 ps  max  214.3 ps  mean  177.7 ps
   PASS insertion_delay FF all       sinks  19537  min  130.9 ps  max  168.4 ps  mean  140.9 ps
        insertion_delay SS fabric    sinks    284  min  136.8 ps  max  147.2 ps  mean  145.1 ps
   PASS scan_flush: 8 chains shifted at 100 MHz in shift mode

The cell budget gave 69,800 placed standard cells, of them 2,642 hold
buffers, 854 clock-tree buffers and 4,801 repair buffers, 12,777.2 um2 of
cell area and 54.7% utilization.

5 Survivor 23
=============

Survivor 23 changes ``single_rsp_d = single_mask[3] ? neighbour_d : 64'd0``
in the fetch unit so that bit 0 of the constant is 1. No check was added
for it, because it is equivalent at every point that the DCE Specification
defines. The reasoning, from the RTL of 67836a7:

- ``single_rsp_d`` has one reader, the sampler's bypass register
  ``bypass_d``, and ``bypass_d`` has one reader, ``word_d``, which takes it
  only for a single-read sample and is then forced to zero unless that
  sample's ``mask0[3]`` is set.
- The fetch unit latches ``single_mask`` from ``single_req_mask``, which the
  sequencer drives from the mask of its held decode stage. The same decode
  stage issues the sample (``issue_mask``, ``issue_single``) only after the
  single response has arrived, and the sampler registers them as
  ``mask0`` and ``single0``. A new single read is requested only after that
  sample has issued, so ``bypass_d`` always holds the response of the
  sample in flight, whose ``mask0[3]`` equals ``single_mask[3]``.
- Where ``single_mask[3]`` is 0, ``mask0[3]`` is 0 and ``word_d`` is zero
  whatever ``bypass_d`` holds.

The changed bit therefore reaches no port, no register of the register map
and no macro. It shows only in ``bypass_d`` itself, which a scan unload
would show, and the specification defines scan by its chain order, not by
the content of a flop in functional operation. This reasoning was not
checked by a proof; a formal check of ``word_d`` with and without the
change was not run.

6 Failed or unchecked
=====================

Nothing failed in runs 09 and 10. Before them, an earlier state of the
testbench's gating checks failed all 96 gate-level runs of sign-off's
gatesim, and one before that failed the power-ratio script's gate-level
workload; both were faults of the checks, fixed in the testbench at commit
a39af98 with the design unchanged, and gatesim passed 24 of 24 items in
runs 09 and 10. Before it was listed, the power-ratio fault was run once by
hand on a damaged copy of the release layout: idle 21.0% (limit 15%),
partial 75.1% (limit 75%), so the check failed as it must. Unchecked or
weak, and left so:

- Survivor 23 rests on the reasoning of Section 5; no formal check of it
  was run.
- The rtl check leaves 204 of 59,896 compare points to 20,000 random
  cycles.
- The testbench's gating checks judge RTL runs only. In gate-level runs
  (sign-off's gatesim, the power-ratio workload) the clock-gate cells take
  the kit's models, which register no gate, and the bench notes that the
  gating rules were not judged. The sampler-offset FIFO's per-entry gates
  exist only after synthesis and are not checked.
- The Liberty views cover the functional mode only. The SRAM macros have
  typical timing views only, so macro paths at SS and FF and the macros'
  power (35.7 mW in the power-ratio windows, 54.9 mW in sign-off's power
  check) are estimates.
- Sign-off's DRC deck ran on 77 of the die's 384 windows, and its 34,256
  markers in 14 rules that stock blocks break too were not judged; LVS
  traced metal and vias to the cells' pins without device extraction, as
  the kit has no LVS deck.
- Runs 09 and 10 shared the machine, so their times are longer than
  either alone would take.

Noticed and left alone, all on the run 08 layout and in its record: the
latest macro clock pin at SS arrives at 294.9 ps, 51.6 ps after the
register mean; the routed ECO added 775 hold buffers while one endpoint
missed its 8 ps margin by 0.03 ps; setup margin at SS is +31.8 ps (run 04
layout: +45.4 ps), on a path inside the fetch unit's halo multiplier; the
clock slew rose to 35.2 ps (limit 60 ps).
