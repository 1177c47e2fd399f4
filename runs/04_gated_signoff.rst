..
   ===========================================================================
   04_gated_signoff.rst : unit clock gates, macro clocks and sign-off
   ===========================================================================

==========================================================
Runs 04 to 06: Unit Clock Gates, Macro Clocks, Sign-off
==========================================================

1 What was run
==============

The idle-power miss of run 02 called for an RTL change. The RTL was changed
at commit 67836a7 (unit clock gates, Section 2), a test case was added at
2e118f2 (Section 4), and the flow was changed at c5bb5b3 (macro clock pins,
Section 3) and ec5e935 (hand-off views). ``make final`` at ec5e935 took the
design from synthesis to a filled GDS in about 4 minutes on 8 threads. A
second build from the same commit gave a bit-identical final DEF and netlist.

Run 04 is ``signoff run signoff/dce.toml --record -j 8`` on that GDS, with
the project's own checks beside it on the same layout. It took 49 minutes.
Run 06 repeats the whole sign-off run on the same layout, after the open
items were removed from ``signoff/pending`` at commit 1b51c89 and the
testbench gained a check that the clock gates stay closed when idle at
commit 7d284f6 (Sections 4 and 5). Run 05, the first repeat, was stopped
after nine minutes when that check was written, since its later checks
would have compiled a testbench that no commit held.

2 Idle power
============

Diagnosis
   On the run 02 layout the power-ratio script gave idle at 18.1% of full
   load (4.778 mW of 26.446 mW, standard cells at SS), against the 15%
   limit. A count of toggles in the idle trace showed all 809 clock gates
   closed, but 1,311 flops still clocked, 6.6% of all flops: 1,082 in the
   fetch unit (address generators, burst and FIFO pointers, the 128-bit
   read response register), 68 in the MAC array, 44 in the partial-sum
   unit, 36 in the bounding-box unit, 24 in the sampler, 20 in the stream
   unit, 16 in the requantizer, and the configuration registers and
   synchronizers. Most fetch registers have load enables, but synthesis
   left 360 bits with late enables as multiplexers. Idle was 1.48 mW of
   sequential power (the clock pins of those flops), 2.90 mW in the clock
   network and 0.76 mW of leakage. The DCE Specification, Section 7.3,
   allows at most 2% of the flops outside gates for this reason.

Fix
   Each of the seven datapath units got a unit clock gate for the
   registers that no finer gate covers, enabled by the sequencer's
   ``core_busy`` flag and held open in the core reset (DCE Specification,
   Section 7.1; design review row C3). The finer gates stay on the
   free-running clock, so the tree gains no level of gating in the source.
   The twelve testbench runs pass. A probe (not committed) counted jobs
   started with the unit gates closed: one in every run, 26 in
   ``test=core_reset``, 12 in ``test=fabric_reset`` and 2 in
   ``test=errors``.

Result
   Table 1 gives the power-ratio script's figures before and after.

.. table:: Table 1. Standard-cell power at SS, power-ratio script

   ==================== =================== ===================
   Window               Run 02 layout       Run 04 layout
   ==================== =================== ===================
   Full load            26.446 mW           26.795 mW
   Partial load         18.930 mW (71.6%)   19.028 mW (71.0%)
   Idle                 4.778 mW (18.1%)    2.051 mW (7.7%)
   Idle, sequential     1.478 mW            0.152 mW
   Idle, clock network  2.900 mW            1.482 mW
   ==================== =================== ===================

3 Macro clock pins
==================

Diagnosis
   The first layout with the unit gates met timing, but the insertion-delay
   script gave 347.9 ps at SS, 2 ps under the 350 ps cap and far over the
   300 ps target. The flow hangs each SRAM clock pin on a buffer beside it,
   fed from the nearest leaf of the ungated tree that reaches registers.
   With most registers now behind gates, such leaves were few, and the
   partial-sum macros' buffers hung 187 to 202 um away. Their clock arrived
   at up to 347.9 ps against a register mean of 239.6 ps. (The message of
   commit c5bb5b3 adds that the loaded nets slowed their registers too. That
   rested on the script's register group, which then still held ten of the
   twelve macro pins. The script was corrected at the next commit, and the
   claim is not shown.) Taking the nearest leaf
   that reaches clock gates instead hung halo macros on the tree's first
   level, far too early.

Fix
   ``flow/post_cts.tcl`` now times the built tree and hangs each macro
   buffer on the ungated net, driven from within 60 um, whose arrival plus
   the branch delay (45 ps and 0.5 ps per um, fitted to the first layout)
   comes nearest the mean register arrival.

Result
   In the flow's estimate the macros arrive from 75 ps before to 16 ps
   after the mean of 743.1 ps that the flow's timer reports (it counts from
   another reference than the script). Table 2 gives the script's figures on
   the run 04 layout, from extracted parasitics without derates.

.. table:: Table 2. Core clock insertion delay, run 04 layout

   ========= ============================ ============================
   Corner    Register pins (19,525)       Macro pins (12)
   ========= ============================ ============================
   SS        225.0 to 263.0, mean 239.4   172.8 to 251.1, mean 226.0
   TT        163.8 to 194.1, mean 175.3   128.3 to 185.2, mean 166.7
   FF        128.9 to 155.2, mean 139.6   103.0 to 147.9, mean 133.2
   ========= ============================ ============================

All figures are in ps. The earliest macro is halo bank 1 of copy 0, whose
hang point arrived 28 ps earlier than the estimate foresaw.

4 Surviving mutants
===================

Sign-off's mutant run on the gated RTL (``--only`` run, before run 04) left
a control mutant alive that loads the pre-issue channel group only on
cycles without an entry (``u_seq.a_group``). It matters only where the pass
of a new channel group starts on the cycle after the last one and its
first slots are single reads. A probe counted 15 such seamless group
changes in the quadrant case but no single read in their first slots. A
fourth job in the quadrant case (40 x 8 pixels, 32 channels, three single
reads in the first slots of tile 0, a three-row fill for quadrant 0) fails
on that mutant at job 3 beat 0 and passes on the RTL. The control mutants
then rose from 80% to 85% in run 04.

Run 04 left five survivors, four of which change only clock gating. The
DCE Specification, Section 7.3, has idle run the clock with all gates
closed, so the workload test now marks its idle window and the clock-gate
models fail a run in which a gate passes an edge there (commit 7d284f6).
Built by hand, the survivor that holds a partial-sum word gate open (its
reset term stuck at 1) and the one that inverts a sampler gate's test
enable both fail the workload test at the start of the idle window, and
the RTL passes all twelve runs. Three stay: a MAC tree gate that is not held
open in reset (its registers have no reset, so no run can see it), a
stream FIFO entry gate that opens without a result only while the write
pointer is 14 (the idle window meets it only if the pointer rests there),
and a constant bit of a masked single-read neighbour, which the sampler
masks a second time.

5 Sign-off
==========

Run 04 ended as follows:

::

   PASS  slack        45 of 45 items passed, 370 s
   PASS  clocks       13 of 13 items passed, 1318 s
   PASS  gatesim      24 of 24 items passed, 1713 s
   PASS  drc          3 of 3 items passed, 1777 s
   PASS  power        4 of 4 items passed, 1799 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  mutants      2 of 2 items passed, 1993 s
   FAIL  rtl          7 of 8 items passed, 2910 s
           fail pending/registers: nothing fails under the pending row
           dce:rtl:registers: remove the row
           note: not a full proof: 218 of 59866 compare points rest on
           20000 random cycles (u_fetch.ar_address[0], ...)
   SIGNOFF FAIL dce (not signed off): 27 passed; failed: rtl; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check proved all 120 outputs, 19,668 of 19,886 registers' next
states, every register's clock and reset and all 888 macro inputs, and
found no difference in 64 random runs of 20,000 cycles for the rest. It
failed only because the open item of run 03 was still listed. That row and
the idle-power row were removed, and run 06 repeated the whole run on the
same layout. Its verdict is in Section 7.

Table 3 gives the main figures of run 04.

.. table:: Table 3. Sign-off figures of run 04

   ================================ ==========================================
   Figure                           Value
   ================================ ==========================================
   Setup slack, func SS / TT / FF   +45.4 / +190.7 / +258.9 ps
   Hold slack, SS / TT / FF         +34.6 / +22.6 / +11.5 ps, both modes
   Setup slack, shift SS            +4,781.7 ps
   Core clock mean arrival          237.6 ps SS, 176.5 ps TT, 142.5 ps FF
   Fabric clock mean arrival        146.4 ps SS
   Clock skew, port skew, slew      38.8 ps, 24.5 ps, 24.5 ps
   Static IR drop                   VDD 1.77% (11.1 mV), VSS 1.67% at SS
   Power at full load               81.7 mW (54.9 mW in the macros)
   Cells                            61,270 synthesized, 75,074 placed
   Standard-cell area, utilization  13,457 um2, 56.7% of the core
   Wire length, vias                459,924 um, 697,872
   DRC, router violations, LVS      0, 0, 7 of 7 items
   Coverage                         99.7% of lines, 99.3% of branches
   Mutants                          90% of all, 85% of control
   Throughput                       576 cycles a pass
   ================================ ==========================================

6 Own checks
============

Table 4 gives the project's own checks on the run 04 layout.

.. table:: Table 4. Own checks, run 04 layout

   ============================== ================================ =======
   Check                          Figure                           Verdict
   ============================== ================================ =======
   SLVT share                     5.1% (LVT 9.7%, RVT 85.2%)       pass
   Gated flops                    99.6% (19,734 of 19,806)         pass
   Floorplan and scan targets     7 of 7                           pass
   Scan shift, 8 chains           2,475 flops each, inverting      pass
   Insertion delay, SS maximum    263.0 ps (TT 194.1, FF 155.2)    pass
   Partial load / full load       71.0%                            pass
   Idle / full load               7.7%                             pass
   Four-state power-on check      control outputs known            pass
   Equivalence                    synthesized and placed proved    pass
   ============================== ================================ =======

The scan chains now place the fabric-domain flops in chains 3, 4 and 5
(102, 104 and 71 flops), each followed by one lockup latch.

7 RTL freeze and the repeated run
=================================

The RTL is frozen at commit 67836a7. It has not changed since, and later
changes need a reason from a report, a review or a failing test, written in
the commit. Sign-off's coverage check runs in CI (``make ci``) from commit
c5bb5b3 on.

Run 06 took 55 minutes and ended as follows:

::

   PASS  slack        45 of 45 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 1895 s
   PASS  mutants      2 of 2 items passed, 2226 s
           note: survivor 23 (all): rtl/dce_fetch.sv:1109: bit 0 of a
           constant inverted in 'single_mask[3] ? neighbour_d : 64'd0'
           note: survivor 101 (control): rtl/dce_mac.sv:314: '~reset_n'
           stuck at 0, in the logic of u_mac.g_column[1].tree_gate.enable
           note: survivor 104 (control): rtl/dce_stream.sv:69:
           u_requant.result_valid stuck at 1 in 'result_valid &&
           (write_pointer == 5'(i))'
   PASS  ir           2 of 2 items passed, 2322 s
   PASS  rtl          7 of 7 items passed, 3272 s
   SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every figure of Table 3 came out the same as in run 04, but for the mutants,
now 96.7% of all (29 of 30) and 90% of control (18 of 20). The three
survivors are those named in Section 4. The rtl check rests 218 of 59,866
compare points on random runs, as in run 04, and is not a full proof of
those points.

Run 07 is one ``make signoff`` in a clean checkout of commit 5adaa01. It
took 112 minutes on 8 threads and gave the same final DEF and netlist as
run 04. Its last lines of interest:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dce: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   PASS power_ratios idle/full   7.7% (limit 15%)
   PASS power_ratios partial/full  71.0% (limit 75%)
   PASS insertion_delay: 3 corners within 350 ps
   PASS scan_flush: 8 chains shifted at 100 MHz in shift mode
   XCHECK PASS
   equivalence of the placed netlist: exit 0

The lock check had nothing to compare in that checkout, which lies outside
the project's usual folder, and the record check found every figure equal
to those of run 06 in ``runs/signoff.csv``.

Not checked here: the Liberty views of ``make views`` were written for SS,
TT and FF and their clock-to-output read for one port at each corner (375,
268 and 207 ps for ``axi_arvalid``), but no top-level timing run has used
them.
