..
   ===========================================================================
   index.rst : table of implementation runs
   ===========================================================================

========
DCE Runs
========

Each row of Table 1 is one run of the flow, with the commit that it built.
Timing is at SS for setup and FF for hold, in ps. Overflow is the global
router's, and DRC the detailed router's violation count. Area is the
standard-cell area at the last stage reached, taps and macros aside. A record
of each run that decided something is in this folder under the run's number.

.. table:: Table 1. Runs

   ==== ======= ================== ============ ============ ========= ========== ===== ============
   Run  Commit  Stage reached      WNS          TNS          Hold WNS  Overflow   DRC   Area (um2)
   ==== ======= ================== ============ ============ ========= ========== ===== ============
   01a  before  detailed place     -1,340.5     -647,173     -9.0      not run    --    12,540
   01b  109e8ac detailed place     0.0          0            -15.6     not run    --    12,454
   02   ff1ee5d GDS                +28.9        0            +12.6     1 edge     0     13,302
   03   ff1ee5d whole sign-off     +28.9        0            +12.6     --         0     13,302
   03b  1214a9a whole sign-off     +28.9        0            +12.6     --         0     13,302
   04   ec5e935 whole sign-off     +45.4        0            +11.5     5 edges    0     13,457
   06   7d284f6 whole sign-off     +45.4        0            +11.5     --         0     13,457
   07   5adaa01 make signoff       +45.4        0            +11.5     5 edges    0     13,457
   08   5e92659 whole sign-off     +31.8        0            +12.0     7 edges    0     12,777
   09   f6b8a8d release sign-off   +31.8        0            +12.0     7 edges    0     12,777
   10   f6b8a8d make signoff       +31.8        0            +12.0     7 edges    0     12,777
   11   665b7c9 ECO, sign-off      +29.8        0            +11.2     --         0     12,784
   12   369d64b make signoff       +29.8        0            +11.2     --         0     12,784
   13   369d64b release sign-off   +29.8        0            +11.2     --         0     12,784
   14   8c7e555 make signoff       +29.8        0            +11.2     --         0     12,784
   15   8c7e555 ECO, sign-off      +29.8        0            +11.2     --         0     12,784
   16   8c7e555 ECO, sign-off      +29.8        0            +11.2     --         0     12,784
   17   7ca5c5a release sign-off   +29.8        0            +11.2     --         0     12,784
   18   122c4aa make signoff       +29.8        0            +11.2     --         0     12,784
   19   122c4aa ECO, rtl only      --           --           --        --         --    --
   20   d583e73 release sign-off   +29.8        0            +11.2     --         0     12,784
   21   5cc5ee2 make signoff       +29.8        0            +11.2     --         0     12,784
   22   20f87d2 rtl and function   --           --           --        --         --    --
   23   20f87d2 make signoff       +29.8        0            +11.2     --         0     12,784
   24   59c4d24 ECO 1.1.1, GDS     +17.2        0            +12.2     --         0     --
   25   47394eb ECO 1.1.1 sign-off +29.8        0            +12.0     --         0     12,842
   26   0b230e2 ECO 1.1.1, GDS     --           --           --        --         0     --
   27   bb95eff release sign-off   +29.8        0            +12.0     --         0     12,842
   28   e9057c2 release sign-off   +29.8        0            +12.0     --         0     12,842
   29   1aa60a5 stopped (machine)  --           --           --        --         --    --
   30   46f24d8 mutant 23 proofs   --           --           --        --         --    --
   31   46f24d8 make signoff       +29.8        0            +12.0     --         0     12,842
   ==== ======= ================== ============ ============ ========= ========== ===== ============

Run 01a used the RTL before the clock multiplexer and the reset bypass were
made named cells (working copy, not committed); run 01b is commit 109e8ac.
Hold in runs 01a and 01b is before the clock tree, with ideal clocks. Runs 02
and 03 give the slack of the whole sign-off run (run 03) on the extracted
layout of run 02, whose overflow is one M6 gcell edge one track over the
adjusted capacity, with the real tracks free. Run 03 is the sign-off run on
that layout at commit ff1ee5d.

Run 04 is the first layout of the frozen RTL (commit 67836a7, with unit clock
gates) through the flow of commit ec5e935 to GDS, and the whole sign-off run
on it. Its overflow is five M6 gcell edges, each one track over the
adjusted capacity, with the real tracks free. Run 06 repeats that sign-off
run on the same layout once ``signoff/pending`` was emptied (commit 1b51c89)
and the testbench gained its idle-window clock-gate check (commit 7d284f6).
Neither commit changes the design. A run between them (05) was stopped after
nine minutes, when that check was written. Record: ``04_gated_signoff.rst``.

Run 07 is one ``make signoff`` in a clean checkout of commit 5adaa01. It
rebuilt the layout of run 04 bit for bit (same final DEF and netlist), wrote
the hand-off views, ended in SIGNOFF PASS, and passed the own checks, the
four-state check and the equivalence check.

Run 08 is the layout of the frozen RTL through the flow of commit 5e92659,
whose scan chains take each clock gate's flops together and whose hold
margins are derived from run 04's differences against sign-off, and the whole
sign-off run on it with ``--record``. Hold buffers fell from 8,352 to 2,642.
Its overflow is seven M6 gcell edges after global routing, at most one track
each over the adjusted capacity, with no violation after detailed routing.
Record: ``05_scan_order.rst``.

Runs 09 and 10 are release 1.0, commit f6b8a8d, whose layout inputs are
those of run 08. Run 09 is ``signoff run --release`` on the layout built in
the working checkout; run 10 is one ``make signoff`` with the release bars
in a clean clone. Both rebuilt the run 08 layout bit for bit. Record:
``06_release.rst``.

Runs 11 and 12 are release 1.1, the SRAM clock-gating ECO on the final
database of release 1.0. Run 11 built the ECO in the working checkout with
the script of commit 691e67c, ran its own checks, wrote the record (commit
cd1f8d2) and signed the ECO off with ``--record`` in a whole run started at
commit 665b7c9. The commits after it up to 369d64b changed one fault's
damage, a make prerequisite, the record and the order of the ECO's final
steps, and no file that the layout is built from. Run 12 is one ``make
signoff`` with the release bars in a clean clone of 369d64b, which rebuilt
release 1.0 and the ECO, signed off release 1.0 (SIGNOFF PASS) and ran every
own check of both, but did not start the ECO's sign-off run. Run 13 is
``signoff run signoff/dce_eco.toml --release`` on the run 11 layout in the
working checkout: 30 checks passed, and faults failed 9 of 10 on a copied
trace stamp without its traces. Run 14 is one ``make signoff`` with the
release bars in a clean clone of 8c7e555, which rebuilt both layouts bit for
bit, signed off release 1.0 (SIGNOFF PASS) and ran every own check of both;
the ECO's sign-off run failed on rtl and on one release fault that ran out
of time. Runs 15 and 16 are whole ``signoff run signoff/dce_eco.toml
--record`` runs in the working checkout on the run 11 layout: run 15 was
stopped by the kernel for lack of memory after its goals check, and run 16
ended in SIGNOFF PASS. Run 17 is ``signoff run signoff/dce_eco.toml
--release`` on run 14's clean-built layout with the fault inputs of commit
7ca5c5a. Run 18 is one ``make signoff`` with the release bars in a clean
clone of 122c4aa, which rebuilt both layouts bit for bit and gave SIGNOFF
PASS for release 1.0 and for the ECO, with every own check of both passed;
it is the sign-off of release 1.1. Run 19 is two ``signoff run
signoff/dce_eco.toml --only rtl`` runs in the working checkout on the run 11
layout, which passed. The ECO routes only the nets that it changed, so it
has no global route overflow of its own. Record: ``07_sram_gating.rst``.

Run 20 is the hand-off checks of both releases and a ``signoff run
--release`` of each configuration at d583e73 in the working checkout, after
the hand-off views were timed at TT as well. Its row gives the ECO's
figures. Record: ``08_handoff_typical.rst``.

Run 21 is one ``make signoff`` with the release bars in a clean clone of
5cc5ee2, which rebuilt both layouts bit for bit, timed the hand-off views
of both releases at SS, TT and FF, and gave SIGNOFF PASS for release 1.0
and for the ECO, with every own check of both passed. Its row gives the
ECO's figures. Record: ``09_clean_typical.rst``.

Run 22 is the working checkout's checks of commits 5c6b81b to 20f87d2: the
rtl check of both configurations before and after ``[[retimed]]`` was
narrowed to the recoded MAC bits, and ``signoff run --only
lock,design,bench,coverage,mutants,gatesim --record`` of both configurations
with the testbench's 72-cycle workload part. Run 23 is one ``make signoff``
with the release bars in a clean clone of 20f87d2, which rebuilt both
layouts bit for bit and gave SIGNOFF PASS for release 1.0 and for the ECO,
with every own check of both passed (170 minutes, partly beside run 22).
Its row gives the ECO's figures. Record: ``10_latency_retimed.rst``.

Run 24 built release 1.1.1, the error-response ECO on release 1.1's final
database, in the working checkout at commit 59c4d24, with the bench and the
crossing unit bench of its patch. Record: ``11_error_responses.rst``.

Runs 25 to 28 are release 1.1.1. Run 25 is the working checkout from
c452644 to 27dbdad: it mended the ECO script and the power checks, rebuilt
the ECO layout at 47394eb and ran its whole sign-off run with
``--record``, which failed on the rtl check alone. Run 26 is a clean clone
of 0b230e2 that rebuilt the three layouts bit for bit; its sign-off step
was stopped, unfinished, by a machine replacement. Run 27 is a clean clone
of 27dbdad, brought to bb95eff, which rebuilt the three layouts bit for bit
and ran release 1.1.1's sign-off run with the release bars and its own
checks: every own check passed, and the sign-off run failed on two faults
only, whose trace build commit e9057c2 mends. Run 28 is a clean clone of
e9057c2 that rebuilt the three layouts bit for bit and gave SIGNOFF PASS
for release 1.1.1 with the release bars (30 checks, faults 12 of 12), with
every own check of releases 1.0, 1.1 and 1.1.1 passed. Its row gives the
figures of release 1.1.1. The ECO routes only the nets that it changed, so
it has no global route overflow of its own. Record: ``12_release_1_1_1.rst``.

Run 29 was one ``make signoff`` with the release bars in a clean clone of
1aa60a5, stopped in release 1.1.1's sign-off run when the machine was
replaced; its logs were lost and it gives no result. Run 30 is ``make -k -j
4 mutant-proof`` at 46f24d8, with the job-end check of commit 31da55d: every
check and fault run passed in 327 s, and the functional proof of mutant 23
rests on one unproved assumption, ``idle_bursts``. Run 31 is one ``make
signoff`` with the release bars in a clean clone of 46f24d8, on the
replacement machine, which rebuilt the three layouts bit for bit and gave
SIGNOFF PASS for releases 1.0, 1.1 and 1.1.1, with every own check of the
three passed (exit 0, 205 minutes). Its row gives the figures of release
1.1.1. Record: ``13_signoff_all_releases.rst``.

Sign-off history
================

Table 2 gives the verdict of each whole sign-off run from release 1.0 on,
with the number of checks passed, the faults caught and the record items
within their bar.

.. table:: Table 2. Whole sign-off runs

   === ======= ============== ======= ================== ======== ========
   Run Commit  Configuration  Bars    Verdict            Faults   Record
   === ======= ============== ======= ================== ======== ========
   09  f6b8a8d dce            release PASS, 30 checks    14 of 14 22 of 22
   10  f6b8a8d dce            release PASS, 30 checks    14 of 14 22 of 22
   11  665b7c9 dce_eco        record  FAIL (rtl stopped) 6 of 6   written
   12  369d64b dce            release PASS, 30 checks    14 of 14 22 of 22
   12  369d64b dce_eco        release not started        --       --
   13  369d64b dce_eco        release FAIL (faults)      9 of 10  22 of 22
   14  8c7e555 dce            release PASS, 30 checks    14 of 14 22 of 22
   14  8c7e555 dce_eco        release FAIL (rtl, faults) 9 of 10  --
   15  8c7e555 dce_eco        record  stopped (memory)   --       --
   16  8c7e555 dce_eco        record  PASS, 30 checks    6 of 6   written
   17  7ca5c5a dce_eco        release PASS, 31 checks    10 of 10 22 of 22
   18  122c4aa dce            release PASS, 30 checks    14 of 14 22 of 22
   18  122c4aa dce_eco        release PASS, 31 checks    10 of 10 22 of 22
   20  d583e73 dce            release PASS, 30 checks    15 of 15 22 of 22
   20  d583e73 dce_eco        release PASS, 31 checks    11 of 11 22 of 22
   21  5cc5ee2 dce            release PASS, 30 checks    15 of 15 22 of 22
   21  5cc5ee2 dce_eco        release PASS, 31 checks    11 of 11 22 of 22
   23  20f87d2 dce            release PASS, 30 checks    15 of 15 23 of 23
   23  20f87d2 dce_eco        release PASS, 31 checks    11 of 11 23 of 23
   25  47394eb dce_eco_errors record  FAIL (rtl)         --       written
   27  bb95eff dce_eco_errors release FAIL (faults)      10 of 12 23 of 23
   28  e9057c2 dce_eco_errors release PASS, 30 checks    12 of 12 23 of 23
   31  46f24d8 dce            release PASS, 29 checks    15 of 15 23 of 23
   31  46f24d8 dce_eco        release PASS, 30 checks    11 of 11 23 of 23
   31  46f24d8 dce_eco_errors release PASS, 30 checks    12 of 12 23 of 23
   === ======= ============== ======= ================== ======== ========

Sign-off's rtl check compares the final netlist with the RTL register by
register, and leaves the registers behind ``[[retimed]]`` and those it
cannot decide to 20,000 random cycles. It stops with an error when nothing
behind ``[[retimed]]`` changes in those cycles. Up to run 21 the list held
all of ``u_mac``, and the 40 upper partial-sum bits (``u_psum`` sums, bits
14 to 23) were the ones behind it. From run 22 it holds the 110 recoded MAC
bits of each release, the partial sums are compared by name, and 37
(release 1.0) or 41 (release 1.1) product and total bits are behind it.
Release 1.1.1's configuration lists all of ``u_mac`` again from run 27.
Table 3 gives each run's verdict and how many of those bits moved.

.. table:: Table 3. Runs of the rtl check

   === ======= ============== ======== ======= ===================== ========
   Run Commit  Configuration  List     Verdict Moved behind the list Time (s)
   === ======= ============== ======== ======= ===================== ========
   11  665b7c9 dce_eco        u_mac.*  stopped 0 of 40               5,298
   13  369d64b dce_eco        u_mac.*  pass    9 of 40               4,658
   14  8c7e555 dce_eco        u_mac.*  stopped 0 of 40               5,249
   15  8c7e555 dce_eco        u_mac.*  pass    9 of 40               --
   16  8c7e555 dce_eco        u_mac.*  pass    10 of 40              4,788
   17  7ca5c5a dce_eco        u_mac.*  pass    9 of 40               3,647
   18  122c4aa dce            u_mac.*  pass    10 of 40              3,928
   18  122c4aa dce_eco        u_mac.*  pass    9 of 40               4,454
   19  122c4aa dce_eco        u_mac.*  pass    9 of 40               1,442
   19  122c4aa dce_eco        u_mac.*  pass    9 of 40               1,490
   20  d583e73 dce            u_mac.*  pass    not recorded          --
   20  d583e73 dce_eco        u_mac.*  pass    9 of 40               3,844
   21  5cc5ee2 dce            u_mac.*  pass    10 of 40              2,146
   21  5cc5ee2 dce_eco        u_mac.*  pass    9 of 40               --
   22  5c6b81b dce            u_mac.*  pass    10 of 40              1,701
   22  5c6b81b dce_eco        u_mac.*  pass    9 of 40               1,727
   22  20f87d2 dce            110 bits pass    9 of 37               1,492
   22  20f87d2 dce_eco        110 bits pass    8 of 41               1,472
   22  20f87d2 dce            110 bits pass    9 of 37               1,262
   22  20f87d2 dce_eco        110 bits pass    8 of 41               1,264
   23  20f87d2 dce            110 bits pass    9 of 37               4,145
   23  20f87d2 dce_eco        110 bits pass    8 of 41               3,921
   25  47394eb dce_eco_errors 110 bits fail    37 differ             3,792
   25  47394eb dce_eco        110 bits pass    41 unchanged          1,272
   27  27dbdad dce_eco_errors u_mac.*  pass    3 of 40               811
   27  bb95eff dce_eco_errors u_mac.*  pass    3 of 40               3,268
   28  e9057c2 dce_eco_errors u_mac.*  pass    3 of 40               3,026
   31  46f24d8 dce            110 bits pass    9 of 37               1,998
   31  46f24d8 dce_eco        110 bits pass    8 of 41               2,889
   31  46f24d8 dce_eco_errors u_mac.*  pass    3 of 40               3,037
   === ======= ============== ======== ======= ===================== ========

Runs 09 and 10 of release 1.0 passed the check with the list of ``u_mac.*``
and did not record the bits moved. Release 1.0's check has not stopped in
any run. In run 22 a first, shorter list of 90 bits, taken from the check's
list of RTL registers without a partner, failed on 37 and 41 product and
total bits whose inputs were recoded bits that it did not name. The list of
110 bits adds them.

In run 25 the check of release 1.1.1 with the list of 110 bits found 37
product and total bits different, every difference coming through the
recoded bits, while the team's equivalence check proved the filled database
equal to the patched RTL. Release 1.1's check in the same checkout passed,
and its note listed the 41 bits behind the list as never changed in the
random cycles. With all of ``u_mac`` listed, release 1.1.1's check passed
twice in run 27 and once each in runs 28 and 31, and each time 3 of the 40
upper partial-sum bits behind the list moved.
