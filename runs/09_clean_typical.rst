..
   ===========================================================================
   09_clean_typical.rst : clean-checkout sign-off with TT hand-off checks
   ===========================================================================

==================================================
Run 21: Clean-checkout sign-off with TT views
==================================================

1 What was run
==============

Run 20 timed the TT hand-off views on the working checkout's build only, so
the one clean-checkout ``make signoff`` of both releases (run 18, tag
``v1.1``) still timed the views at SS and FF alone. Run 21 repeats that make
on commit 5cc5ee2, which holds the TT checks and faults of d583e73 and no
change to a layout input.

- ``make signoff SIGNOFF_FLAGS="--release -j 4"`` in a clean clone of
  5cc5ee2 with an empty build folder, on its own on the machine. It took 91
  minutes (run 18 took 179 beside other work) and ended with make exit
  status 0.

2 Results
=========

Both layouts were rebuilt bit for bit. The final DEFs have the SHA-256
sums of runs 11 to 20 (release 1.0 683043a8..., release 1.1
6090a327...). Every hand-off check of both releases passed at SS, TT and
FF, as did the own checks, four-state checks and equivalence checks. Table 1
lists the steps with the lines that decide them.

.. table:: Table 1. Steps of run 21

   ============================ ======================================================
   Step                         Result
   ============================ ======================================================
   Release 1.0 sign-off         SIGNOFF PASS, 30 checks; faults 15 of 15; record 22 of 22
   Release 1.1 sign-off         SIGNOFF PASS, 31 checks; faults 11 of 11; record 22 of 22
   Hand-off, functional views   302 port bits within 3.0 ps at SS, TT and FF, both releases
   Hand-off, shift views        321 port bits within 3.0 ps; largest 2.23 ps (scan_en, SS)
   Stand-alone constraints      6 files per release, within 0.49 ps of the committed SDC
   LEF against release 1.0      outline, 324 signal pins and supply straps as before
   Equivalence                  placed netlist and ECO netlist EQUIVALENT (eqcheck exit 0)
   Four-state check             XCHECK PASS on the RTL and on the patched RTL
   Whole-block power, ECO       idle 6.6% of 50.486 mW full load (release 1.0: 61.627 mW)
   Macro clock edges, ECO       0 edges without an access in the full, partial and idle windows
   Scan flush, ECO              8 chains of 2,475 flops, 0 mismatches
   ============================ ======================================================

The TT lines of release 1.1's functional views equal run 20's (the
interface worst slacks below), and release 1.0's are within 4.4 ps of them.

::

   typical AXI4 (north)          setup      286.3     286.0    -0.3
   typical AXI4 (north)          hold        54.6      54.7    +0.1
   typical AXI4-Stream (east)    setup      240.0     239.9    -0.1
   typical AHB-Lite, irq (west)  hold        68.0      68.3    +0.3
   PASS handoff_top typical: 302 port bits, 0 with a slack more than 3.0 ps apart
   PASS handoff_shift typical: 321 port bits, 0 with a slack more than 3.0 ps apart
        or untimed; largest difference setup 2.16 ps (scan_en), hold 1.36 ps (scan_en)

Sign-off's slack check gave the figures of run 11: setup +31.8 ps (release
1.0) and +29.8 ps (release 1.1) at SS, hold +29.4 ps at SS in both. The
rtl check passed in both runs. Release 1.0's left 30 of its 40 partial-sum
bits unmoved in the random cycles and release 1.1's 31, so the check has
now stopped in 2 of its 13 runs on release 1.1's inputs (runs 11 and 14).

::

   PASS  rtl          7 of 7 items passed, 2146 s
   PASS  faults       15 of 15 items passed, 2367 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       11 of 11 items passed, 1586 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, rebuilt, levels

The ``FAIL block_power idle/full 61.5%`` line in the log is release 1.0's
figure, which the ECO's power check prints as the figure that it compares
with, as in runs 11 to 18.

3 Failed or unchecked
=====================

Nothing failed in run 21. The weaknesses listed in the records of runs 11
to 20 are unchanged: the rtl check's verdict rests on random cycles, and the
macros' power on typical-only views.

After the run, a formal check of survivor 23 was tried with sby on the whole
RTL, with the macros' read data free and ``scan_en`` and ``scan_mode`` held
at 0. Its scripts were not committed. It gave three results:

- An unbounded PDR run of the functional cycles ended with no answer after
  40 minutes (frame 27), so the survivor is still unproved.
- A damaged copy, in which the sampler's ``lane_valid0`` ignores
  ``issue_valid``, failed as it must (counterexample at step 10).
- A bounded check that includes core-reset cycles failed at step 1 on the
  unchanged design. Both ``bypass_d`` and the lanes' stage-1 registers load
  during core reset, so the changed bit can reach a stage-1 register. The
  argument of the release 1.0 record (runs 09 and 10, Section 5) does not
  cover reset. Whether the bit then reaches a port or a macro was not
  checked.
