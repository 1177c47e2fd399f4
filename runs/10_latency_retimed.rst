..
   ===========================================================================
   10_latency_retimed.rst : NoC latency setting, recoded-register list
   ===========================================================================

==============================================================
Runs 22 and 23: NoC latency setting and recoded-register list
==============================================================

1 What was run
==============

Releases 1.0 and 1.1 keep their RTL and layouts. Four changes around them
were made and signed off:

- The testbench's NoC read latency is set by ``+noc_latency`` (default 64),
  and the workload run repeats its jobs at 72 cycles after its idle window
  (commit bcd3db4, DCE Specification, Section 4.8).
- ``[[retimed]]`` lists the 110 recoded MAC bits of each release instead of
  all of ``u_mac`` (commit 20f87d2).
- Release 1.0's whole-block power, which the ECO's check uses as its
  reference, is printed without a verdict (commit 659a1a1).
- Survivor 23 was taken to a formal check (Section 5).

Run 22 is the working checkout's checks:

- ``signoff run signoff/dce.toml --only rtl`` and the same for
  ``signoff/dce_eco.toml`` at 5c6b81b (the list of ``u_mac.*``), with a
  first list of 90 bits, and twice with the list of 20f87d2.
- ``signoff run CONFIG --only lock,design,bench,coverage,mutants,gatesim
  --record`` for both configurations with the new testbench.

Run 23 is one ``make signoff SIGNOFF_FLAGS="--release -j 4"`` in a clean
clone of 20f87d2 with an empty build folder.

2 NoC latency
=============

The plan takes the NoC latency bound as 72 cycles at 1,200 MHz (the same
60 ns), so the throughput of the speed grade has to be measured at that
latency. The workload run's second part runs the same two jobs with the
same receiver stalls at 72 cycles and checks every beat against the model,
as the first part does. Its figure has a name of its own, so sign-off's
throughput goal still reads the 64-cycle part.

::

   FIGURE pass_cycles 576
   FIGURE pass_cycles_latency72 576

The released RTL therefore keeps 576 cycles a pass at 72 cycles of latency,
and the sampler-offset FIFO (48 beats) and weight store need no new depth.
With the latency of DCE Specification Section 4.2 raised by 8 cycles, the
worst return of an offset beat is 156 cycles, which a FIFO of 39 beats
covers. The figure stays at 576 up to 96 cycles and is 591 at 100 cycles.
The second part was seen to fail once, on a copy of the testbench with one
expected beat of the second part changed (``FAIL workload: job 0 beat 1000
... got ccf7ef25, expected ccf7ef05``), and ``+second_latency=200`` gave
``pass_cycles_latency200 1259``.

Every other run and the first part print the same lines as before, and
the bench's twelve runs took 27.7 s on one thread (26.4 s before). The
power activity is still taken from ``+test=workload`` alone, so the power
windows and figures did not change. ``runs/signoff.csv`` gained
``bench_pass_cycles_latency72`` for both configurations.

3 Recoded registers
===================

Up to run 21 ``[[retimed]]`` named all of ``u_mac``, so no MAC register was
compared by name and the 40 upper partial-sum bits that they feed rested on
the rtl check's 20,000 random cycles. The check's ``points.txt`` names the
RTL registers that have no register of the same name in the final netlist.
A first list of the 90 MAC bits that it named failed: 37 product and total
bits (41 in release 1.1) kept their names in the netlist but are fed by
recoded bits that the list did not name.

::

   FAIL  rtl          5 of 6 items passed, 1318 s
           fail registers: 37 of 19902 registers' next states differ from the
           RTL: u_mac.g_column[0].product[0][14], ... and 32 more
           note: 152 registers of the RTL have no partner: ...

That run's ``points.txt`` named 20 more bits, and the list of 110 bits
(the union of both runs' lists, in each configuration) passed. Table 1
compares the two lists.

.. table:: Table 1. The rtl check before and after the change (run 22)

   ================================== ================= =================
   Item                               ``u_mac.*``       110 bits
   ================================== ================= =================
   Release 1.0, compare points        59,896            59,946
   Release 1.0, on random cycles      204               209
   Release 1.0, behind the list       40 psum bits      37 MAC bits
   Release 1.0, moved of those        10                9 (three runs)
   Release 1.1, compare points        59,911            59,994
   Release 1.1, on random cycles      223               217
   Release 1.1, behind the list       40 psum bits      41 MAC bits
   Release 1.1, moved of those        9                 8 (three runs)
   ================================== ================= =================

The partial-sum registers and every MAC register outside the list are now
proved by name. The points left to random cycles are about as many as
before, because the recoded bits' own fan-out takes their place. The
check's stop condition (nothing behind the list moves) is therefore no
less likely than before: 8 or 9 of about 40 bits move, as 9 or 10 did.
The verdicts of the runs before and after the change are in
``runs/index.rst``, Table 3.

4 Release 1.0's whole-block power
=================================

The ECO's check measures release 1.0's whole-block power as the reference
for its full-load bar, and used to judge it against release 1.1's idle
limit, so every passing ``make signoff`` printed ``FAIL block_power
idle/full 61.5% (limit 15%)``. With ``--no-verdict`` the same figures are
printed as a reference (run 22, working checkout):

::

   block_power idle/full  61.5% (reference, no verdict)
   block_power partial/full  88.0% (reference, no verdict)

5 Survivor 23
=============

Survivor 23 sets bit 0 of the zero word that the fetch unit returns for a
masked single-read neighbour (``single_rsp_d``). Run 21's bounded check had
shown that core reset loads the bypass register and the lanes' stage-1
registers, so the argument of runs 09 and 10 (Section 5 of their record)
did not cover reset. ``checks/mutant_proof.mk`` now holds five formal checks
on a one-clock model of the whole ``dce`` (sby with abc and yices), with the
macros and the fabric domain cut free and ``scan_en`` and ``scan_mode`` at
0. A taint bit follows every register group that the mutated net feeds,
exactly at the source and as an over-approximation after it. The points
that the DCE Specification and the DCE Interface Specification define are
the partial-sum macros' write data in a cycle that writes them (Sections
2.2 and 2.7) and ``axis_tdata`` while ``axis_tvalid`` is high (Interface
Specification, Sections 2.3 and 5.2). Every other port, the register map
and the other macro pins lie outside the mutated net's forward cone.

.. table:: Table 2. Formal checks of survivor 23 (run 22)

   ============================ ================================= ======== ===================================
   Target                       Method                            Result   Damaged copy
   ============================ ================================= ======== ===================================
   ``mutant-proof-cone``        forward cone, gates as enables    PASS     keep bits from data: fails
   ``mutant-proof-bounded``     BMC from the first reset, 25      PASS,    lanes without the issue valid:
                                steps                             271 s    fails at step 10
   ``mutant-proof-after-reset`` k-induction, depth 3, 118 lemmas  PASS,    column sum loaded one stage early:
                                                                  72 s     fails at step 18
   ``mutant-proof-lane-zero``   PDR                               PASS,    lane bound ``<`` for ``<=``:
                                                                  35 s     fails at step 13
   ``mutant-proof-functional``  k-induction, depth 3, 75 lemmas,  PASS,    single-read data ready from reset:
                                three unproved assumptions        82 s     fails at step 14
   ============================ ================================= ======== ===================================

The after-reset proof shows that data loaded during core reset, in the
lanes, the MAC column sums, the partial sums and the requantizer, is
overwritten before any functional load reads it, and that the stream FIFO
is never tainted. It assumes the results of the lane-zero and functional
checks. The functional check proves that no functional stage-1 load takes
the changed bit, given three assumptions that no check proves:

- at the end of a job no sample, stage or single read is open, and the
  fetch unit's single-read path is idle (``job_end_quiet``);
- while the core is idle, the fetch unit has no burst outstanding
  (``idle_quiet``);
- the NoC returns a single-read burst as one beat with ``rlast``
  (``single_one_beat``).

They rule out a job start with a single read in flight, which would load
the bypass register with a stale mask. PDR on the fetch unit alone gave no
answer to them in about 20 minutes (frame 17). A bounded check from reset
with a depth of 60 found no failure up to step 47 and ran out of its 50
minutes in step 48. The mutant is therefore not proved equivalent and stays
a survivor: the reset case is closed, and the functional case rests on the
three assumptions. Sign-off's mutant check gives the same figures as before
the testbench change in both configurations: 29 of 30 caught (96.7%), 20 of
20 in control logic, survivor 23 (release 1.0's draw also set 13 aside by
rule and redrew them, as in run 21).

6 Run 23
========

Run 23 took 170 minutes, the first 30 of them beside run 22's last rtl
checks, and its make ended with exit status 0. Both layouts were rebuilt
bit for bit (final DEFs 683043a8... and 6090a327..., as in runs 11 to 21).
The make log holds no line with FAIL. Table 3 lists the steps.

.. table:: Table 3. Steps of run 23

   ============================ ==========================================================
   Step                         Result
   ============================ ==========================================================
   Release 1.0 sign-off         SIGNOFF PASS, 30 checks; faults 15 of 15; record 23 of 23
   Release 1.1 sign-off         SIGNOFF PASS, 31 checks; faults 11 of 11; record 23 of 23
   rtl check                    pass on both; 9 of 37 and 8 of 41 bits moved
   Mutants                      29 of 30 and 20 of 20 on both; survivor 23
   Throughput                   ``bench_pass_cycles`` 576, ``..._latency72`` 576, both
   Setup and hold (release 1.1) +29.8 ps setup and +29.4 ps hold at SS, +11.2 ps hold at FF
   Hand-off views               within 3.0 ps at SS, TT and FF; shift views within 2.23 ps
   Own checks, release 1.1      block power 6.6%, 50.486 mW against 61.627 mW; ratios
                                7.9% and 71.2%; 12 macro clock pins clocked only for an
                                access or a core reset; insertion up to 304.8 ps at SS
   Scan flush                   8 chains of 2,475 flops, no mismatch, both releases
   Four-state and equivalence   ``XCHECK PASS`` and ``Verdict: EQUIVALENT (exit 0)``, both
   ============================ ==========================================================

The two sign-off runs ended as follows:

::

   PASS  rtl          7 of 7 items passed, 4145 s
           note: behind [[retimed]], and never changed in the random cycles:
           u_mac.g_column[0].product[1][14], ... and 23 more
           note: not a full proof: 209 of 59946 compare points rest on
           20000 random cycles
   PASS  faults       15 of 15 items passed, 4340 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  rtl          7 of 7 items passed, 3921 s
           note: behind [[retimed]], and never changed in the random cycles:
           u_mac.g_column[0].product[7][13], ... and 28 more
           note: not a full proof: 217 of 59994 compare points rest on
           20000 random cycles
   PASS  faults       11 of 11 items passed, 2622 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, rebuilt, levels

7 Failed or unchecked
=====================

Nothing failed in run 23. Unchecked or weak, and left so:

- Survivor 23 is not proved equivalent. The functional proof rests on
  three assumptions that no check proves (Section 5).
- The rtl check still leaves about 210 compare points to random cycles,
  and stops when nothing behind the list moves. With the new list 8 or 9
  of about 40 bits move, as 9 or 10 of 40 did before, so a stop such as
  those of runs 11 and 14 stays as likely. No pending row covers it.
- The first list of 90 bits failed the check (Section 3); the recorded
  runs use the list of 110 bits.
- The ECO's first function run of run 22 used a patched copy built before
  the testbench change, so its bench lacked the second part. The copy was
  made again and the run repeated; the repeated run is the one recorded.
- The weaknesses of the earlier records remain: macro power from
  typical-only views, macro-clock windows without a core reset, the
  partial-sum write-back check judged at the next write, and gating checks
  on RTL only.
