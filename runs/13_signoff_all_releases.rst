..
   ===========================================================================
   13_signoff_all_releases.rst : one make signoff of the three releases, and
   the formal checks of mutant 23
   ===========================================================================

======================================================================
Runs 29 to 31: the three releases signed off in one run, and mutant 23
======================================================================

1 What was run
==============

Run 29 was one ``make signoff SIGNOFF_FLAGS="--release -j 4"
CHECKS_THREADS=3`` in a clean clone of commit 1aa60a5. It was stopped,
unfinished, in release 1.1.1's sign-off run, when the machine was replaced,
and its logs and build were lost with it; it gives no result here.

Run 30 is ``make -k -j 4 mutant-proof
MUTANT_PROOF_BUILD=build/mutant_proof_check`` in the working checkout at
commit 46f24d8, whose formal checks are those of commit 31da55d (Section 2).

Run 31 is the same ``make signoff`` as run 29 on the replacement machine,
in a clean clone of commit 46f24d8, with the tool versions of
``tools/README.rst``. The commits between 1aa60a5 and 46f24d8 change
documents and the formal checks of mutant 23, and no file that a layout or a
sign-off run is built from. One make call rebuilt the three layouts, ran the
sign-off runs of releases 1.0, 1.1 and 1.1.1 with the release bars, and ran
every own check of the three (Sections 3 to 5).

``.ci/run`` with an empty environment (``env -i``, so no HOME and no other
variable) failed twice on the replacement machine before commit 67b63f6. In
a clean clone of 46f24d8 the bench build stopped on ``g++: fatal error:
cannot execute 'cc1plus'``: bash keeps its default search path unexported,
and the compiler then cannot find its own programs. With PATH exported,
synthesis stopped on the unset FLOW_HOME. Commit 67b63f6 exports both when
they are unset, and stops when no flow Makefile is there. A clean clone of
67b63f6 then passed (exit 0, 683 s).

2 Mutant 23 (run 30)
====================

Survivor 23 sets bit 0 of the zero word that the fetch unit returns for a
masked single-read neighbour (run record of runs 22 and 23, Section 5).
Commit 31da55d adds ``mutant-proof-job-end``: a k-induction of depth 3 that
follows a job's last sample from issue through the sequencer, the
partial-sum and requantizer stages and the output FIFO. It proves two of the
three assumptions that the functional check had taken unproved: that a job
ends with every sample issued and its single reads closed
(``job_end_quiet``), and that the fetch unit's single-read path is quiet
while the core is idle (``idle_single``). The third, that no burst is
outstanding while the core is idle (``idle_bursts``), stays unproved, and
both the functional and the job-end checks assume it. The fourth assumption,
that the NoC returns a single read (ARLEN 0) as one beat with RLAST
(``single_one_beat``), is what AXI4 requires of a burst of length 1, and is
named as a requirement on the NoC (DCE Interface Specification, Section
2.2). Table 1 gives every check of run 30; the whole make took 327 s and
ended with exit 0.

.. table:: Table 1. Formal checks of survivor 23 (run 30)

   ============================ ============================== ========== ==============================
   Target                       Method                         Result     Damaged copy
   ============================ ============================== ========== ==============================
   ``mutant-proof-cone``        forward cone, gates as enables PASS       keep bits from data: reaches
                                                                          ``axis_tkeep``, fails
   ``mutant-proof-bounded``     BMC from the first reset, 25   PASS,      lanes without the issue
                                steps                          155 s      valid: fails at step 10, 90 s
   ``mutant-proof-after-reset`` k-induction, depth 3           PASS, 33 s column sum loaded one stage
                                                                          early: fails at step 18, 58 s
   ``mutant-proof-lane-zero``   PDR                            PASS, 26 s lane bound ``<`` for ``<=``:
                                                                          fails at step 14, 49 s
   ``mutant-proof-functional``  k-induction, depth 3, assumes  PASS, 53 s single-read data ready from
                                ``job_end_quiet``,                        reset: fails at step 14, 74 s
                                ``idle_single``,
                                ``idle_bursts``,
                                ``single_one_beat``
   ``mutant-proof-job-end``     k-induction, depth 3, assumes  PASS, 46 s output FIFO read without its
                                ``idle_bursts``,                          empty check: fails at step 9,
                                ``single_one_beat``                       44 s
   ============================ ============================== ========== ==============================

The checks print what each proof rests on::

    mutant_proof: functional assumes job_end_quiet, proved by task job_end
    mutant_proof: functional assumes idle_single, proved by task job_end
    mutant_proof: functional assumes single_one_beat, a requirement on the
      NoC (DCE Interface Specification, Section 2.2)
    mutant_proof: functional holds only given the unproved assumptions
      idle_bursts
    mutant_proof: job_end holds only given the unproved assumptions
      idle_bursts

The mutant is therefore not proved equivalent, and stays a survivor. An
induction of ``idle_bursts`` on the fetch unit alone, tried and not
committed, gave a counterexample in which a job ends with bursts of the
offset and weight streams still outstanding: the unit itself does not bound
them. A proof needs the count of bursts that each stream has asked for and
taken, and the requirement that the NoC returns every burst with ARLEN + 1
beats. It was started and not finished, and nothing of it is committed.

3 Releases 1.0 and 1.1 (run 31)
===============================

``make final`` and ``make views`` rebuilt release 1.0, and the second step
of ``make signoff`` rebuilt release 1.1: final DEF SHA-256 683043a8... and
6090a327..., as in runs 25 to 28. The sign-off runs, with the release bars,
ended::

    PASS  faults       15 of 15 items passed, 2911 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dce: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels

    SIGNOFF PASS dce_eco: 30 passed; not applicable: lock, antenna,
    rebuilt, levels

Release 1.1's run passed its faults (11 of 11, 1,892 s) and record (23 of
23). Every figure of both runs equals the record in ``runs/signoff.csv``
to the digits recorded there. Table 2 gives the main ones.

.. table:: Table 2. Sign-off figures of run 31, releases 1.0 and 1.1

   ============================== ===================== =====================
   Figure                         Release 1.0           Release 1.1
   ============================== ===================== =====================
   Setup slack, SS, TT, FF (ps)   +31.8, +230.9, +287.7 +29.8, +231.4, +286.9
   Hold slack, SS, FF (ps)        +29.4, +12.0          +29.4, +11.2
   Clock slew (ps)                35.2                  35.2
   Core port skew, func, SS (ps)  19.8                  25.3
   Power (mW)                     80.88                 69.72
   IR drop                        1.79%                 1.77%
   Placed cells                   69,800                69,812
   Mutants                        29 of 30, survivor 23 29 of 30, survivor 23
   Router violations              0                     0
   ============================== ===================== =====================

The rtl check of release 1.0 passed in 1,998 s with 9 of the 37 bits behind
its list moved, and that of release 1.1 in 2,889 s with 8 of 41 moved, as in
run 23. The own checks of both releases ran in the same step and passed
(Section 5).

4 Release 1.1.1 (run 31)
========================

The third step of ``make signoff`` rebuilt release 1.1.1 (final DEF
SHA-256 6154710c..., as in runs 25 to 28) and ran ``make -k -j 4
eco-errors-signoff-run eco-errors-own-checks`` with the release bars::

    PASS  frozen       4 of 4 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 535 s
    PASS  slack        45 of 45 items passed, 778 s
    PASS  gatesim      24 of 24 items passed, 2295 s
    PASS  drc          3 of 3 items passed, 2477 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws
            others
    PASS  mutants      2 of 2 items passed, 2610 s
    PASS  rtl          7 of 7 items passed, 3037 s
            note: behind [[retimed]], and never changed in the random
            cycles: u_psum.g_column[0].sum[14], ... and 32 more
            note: not a full proof: 231 of 60034 compare points rest on
            20000 random cycles
    PASS  faults       12 of 12 items passed, 1976 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dce_eco_errors: 30 passed; not applicable: lock, antenna,
    rebuilt, levels

The rtl check found 0 differences in 64 random runs of 20,000 cycles, and 3
of the 40 upper partial-sum bits behind the list moved, as in runs 27 and
28. Every figure equals the record in ``runs/signoff.csv`` to the digits
recorded there: setup slack +29.8 ps at SS, +230.1 ps at TT and +286.8 ps at
FF, hold slack +29.4 ps at SS and +12.0 ps at FF, clock slew 45.7 ps, core
port skew 25.3 ps in the func mode at SS, power 69.78 mW, IR drop 1.77%,
70,297 placed cells. The make call ended with exit 0 after 205 minutes for
the three steps.
The worst paths, the same as in runs 27 and 28::

    setup/func/SS   0.02981 ns, u_mac.g_column[1].tree_sum[0]$_DFF_P_/QN to
                    u_mac.g_column[1].total[18]$_DFF_P_/D
    hold/func/FF    0.011984 ns, u_sampler.g_lane[6].v_sum3[0]$_DFF_P_/QN to
                    u_sampler.g_lane[6].v_sum3[1]$_DFF_P_/SI
    slew/func/TT    45.7 ps (at most 60), u_seq.copy_fill_x0[0][4]$_DFFE_PP_/CLK
    drop/VDD        1.7695 % (at most 3), 11.1 mV at u_psum.g_macro[0].sram.macro

5 Own checks (run 31)
=====================

The own checks of the three releases ran in the same make call and every one
passed: hand-off views, layout counts, power ratios, block power, macro
clock edges and pins, insertion delay, scan flush, cell budget report
(release 1.0), four-state check, crossing unit bench (release 1.1.1) and the
team's equivalence check of each final database (EQUIVALENT). Release
1.1.1's figures equal those of runs 27 and 28 (run record of runs 25 to 28,
Table 3): SLVT 5.4% of 70,297 cells, gated flops 99.6% (19,776 of 19,851),
standard-cell power idle/full 7.9% and partial/full 71.2%, block power
idle/full 6.6% with 50.542 mW at full load against release 1.0's 61.627 mW,
no macro clock edge without an access, insertion delay at most 305.2 ps at
SS, scan chains of 2,481 and 2,480 flops with no mismatch, every hand-off
port within 3.0 ps (largest 2.47 ps, ``scan_en``, shift, TT), and the
crossing unit bench's 354 cases without a failure.

6 Unchecked or weak
===================

- Survivor 23 is not proved equivalent: the functional proof rests on
  ``idle_bursts``, which no check proves (Section 2).
- The rtl check still leaves about 210 to 230 compare points of each
  release to random cycles; release 1.1.1's list holds all of ``u_mac``.
- The logs and build of run 29 were lost with the machine; its partial
  results are not used anywhere.
- ``.ci/run`` passed with an empty environment in clean clones of 67b63f6
  and of 7e6df56, which adds this record (exit 0, 698 s); the commits after
  7e6df56 change documents only.
- The weaknesses of the earlier records remain: macro power from
  typical-only views, the macro clock check's windows without a core
  reset, the partial-sum model's write-back judged at the next write, and
  the testbench's gating checks on RTL runs only.
