..
   ===========================================================================
   07_sram_gating.rst : SRAM clock-gating ECO, release 1.1
   ===========================================================================

===========================================
Runs 11 to 19: SRAM clock gating (1.1)
===========================================

1 What was run
==============

Release 1.1 gates each of the twelve SRAM clock pins with its access enable
(DCE Specification, Section 10). It is a functional ECO on the final database
of release 1.0, which the flow rebuilt from the frozen RTL and scripts with
the final DEF of runs 08 to 10 (SHA-256 683043a8...).

- Run 11: in the working checkout, the ECO layout by ``make eco-layout``
  (script of commit 691e67c, final DEF SHA-256 6090a327...), its views and
  hand-off checks, the own checks of the change (``make eco-checks``), the
  four-state and equivalence checks, and sign-off of the ECO configuration:
  ``signoff run signoff/dce_eco.toml --only bench,placement,exceptions,
  constrained,slack,sdc,power,size,routing --record`` for the record of
  commit cd1f8d2, and one whole ``signoff run signoff/dce_eco.toml --record
  -j 5``, started at commit 665b7c9. A whole run cannot take ``--release``
  and ``--record`` together, so the release bars are run 12's.
- Run 12: ``make signoff SIGNOFF_FLAGS="--release -j 4"`` in a clean clone of
  commit 369d64b with an empty build folder: release 1.0 from synthesis to
  GDS, its views, the ECO, its views, both sign-off runs with the release
  bars and both sets of own checks. A first start of it at cd1f8d2 stopped
  at the ECO's GDS, which the parallel make began before the final report
  had written the DEF; 369d64b runs the two steps in turn.
- Run 13: ``signoff run signoff/dce_eco.toml --release -j 6`` in the working
  checkout on the run 11 layout.
- Run 14: ``make signoff SIGNOFF_FLAGS="--release -j 4"`` in a clean clone of
  commit 8c7e555 with an empty build folder, as run 12.
- Runs 15 and 16: ``signoff run signoff/dce_eco.toml --record`` in the
  working checkout at 8c7e555 on the run 11 layout, with 4 and 3 workers.
- Run 17: ``signoff run signoff/dce_eco.toml --release -j 6`` in run 14's
  clone, on its clean-built layouts and figures, with the configuration and
  make files of commit 7ca5c5a.
- Run 18: ``make signoff SIGNOFF_FLAGS="--release -j 4"`` in a clean clone of
  commit 122c4aa with an empty build folder, as runs 12 and 14.
- Run 19: two runs of ``signoff run signoff/dce_eco.toml --only rtl`` in the
  working checkout at 122c4aa on the run 11 layout, the first alone and the
  second beside run 18's two sign-off runs.

The commits from 369d64b to 122c4aa changed the run records, the open
list, a trace check, the make order of the ECO's figures and the inputs of
three faults, and no file that either layout is built from: both final
DEFs of runs 14 and 18 equal run 11's.

Each figure below names the run that made it.

2 Cause and fix
===============

In release 1.0 the macro views charge 1.345 pJ on each clock edge whatever
the enables, and every macro clock pin is clocked in every cycle. Measured
with the macros' Liberty power on the gate-level workload, the ten macros
drew 35.7 mW in every window, 94% of the block's idle power. The whole-block
idle ratio was 61.5% of full load (``make base-block-power``, run 11), and
the idle window held 2,099 clock edges without an access on each of the
twelve pins (``make base-macro-clock``). Both checks fail on release 1.0, as
they must.

The patch gives each pin a clock gate on its access enable (DCE
Specification, Table 18). In the layout each gate takes the place of the
BUFx12f that hung its pin on the ungated tree (DCE Design Review, row C1).
Three layouts led to the one released:

- An LVT ICGx8DC in place of each buffer, on the buffer's tap, moved several
  pins 7 to 8 ps later at FF in the router's extraction (macro input hold at
  FF fell from 16.8 to 9.2 ps at halo bank 0 of copy 0), outside the 5 ps
  budget. The SLVT
  ICGx8DC, the fastest gate of the kit, took that to at most 5.5 ps.
- With the SLVT gate one pin, halo bank 2 of copy 1, still came 5.5 ps later
  at FF (``FAIL ... (FF +5.5 ps later)`` from ``checks/macro_clock_pins.py``).
  Its tap, ``clknet_leaf_15_core_clk``, carried three of the twelve gates,
  whose clock pins load it more than the buffers did. The script now moves a
  gate to another tap within 60 um, one that carries no other macro gate,
  where its pin leaves a window of 2.5 ps later at FF or 12 ps at SS in the
  router's extraction. An early version that measured each pin after the
  previous moves loaded a neighbour's tap and moved a pin that had been in
  its window; every pin is now measured before any gate moves.
- The hand-off check of the timing views found that each enable cell and its
  output net had the same name, so that a reader of the SPEF took the net's
  nodes for the cell's pins and dropped the parasitics of 10 of the 12
  enable nets. The enable cells are now named ``*_gate_or``.

In the released layout two gates moved in the first round (halo bank 2 of
copy 1 to ``clknet_leaf_16_core_clk``, the write gate of P1 to
``clknet_leaf_41_core_clk``), and the second round found every pin in its
window. The worst hold with the gates in was 11.4 ps in the router's
extraction, above the 8 ps margin, so hold repair did not run and no hold
buffer was added. The ECO took 1.6 minutes on 8 threads, and two builds gave
the same final DEF.

3 Before and after
==================

Table 1 compares release 1.0 with release 1.1. Power is at SS from the
gate-level workload, with the macros' Liberty power (``make
base-block-power`` and ``make eco-block-power``); timing is sign-off's;
arrivals are from ``make eco-macro-pins`` without derates. All from run 11.

.. table:: Table 1. Release 1.0 against release 1.1

   ======================================== ================== ==================
   Figure                                   Release 1.0        Release 1.1
   ======================================== ================== ==================
   Macro power, full load                   35.710 mW          24.599 mW
   Macro power, partial load                35.717 mW          17.283 mW
   Macro power, idle                        35.703 mW          1.289 mW
   Whole block, full load                   61.627 mW          50.486 mW
   Whole block, partial load                54.226 mW          35.715 mW
   Whole block, idle                        37.900 mW          3.346 mW
   Whole-block idle / full (limit 15%)      61.5%              6.6%
   Whole-block partial / full               88.0%              70.7%
   Standard cells idle / full (limit 15%)   8.5%               7.9%
   Standard cells partial / full (75%)      71.4%              71.2%
   Macro clock edges without an access      66,944 full,       0 in every window
                                            3,697 partial,
                                            25,188 idle
   Latest macro clock pin, SS / TT / FF     294.9 / 214.3 /    304.8 / 220.5 /
                                            168.4 ps           172.5 ps
   Setup, SS / TT / FF                      +31.8 / +230.9 /   +29.8 / +231.4 /
                                            +287.7 ps          +286.9 ps
   Hold, SS / TT / FF                       +29.4 / +18.1 /    +29.4 / +18.1 /
                                            +12.0 ps           +11.2 ps
   Cells added, removed, moved              --                 24, 12, 0
   Nets rerouted (sign-off frozen)          --                 71
   Hold buffers added                       --                 0
   Placed cells                             69,800             69,812
   Sign-off power at full load              80.9 mW            69.7 mW
   ======================================== ================== ==================

Release 1.0's figures for timing are those of run 09, and the sign-off power
of both releases adds the macro power that the specification states to the
Liberty power (DCE Design Review, row R11). The idle macro power is the
macros' leakage, as the plan estimated (1.3 mW). At partial load the upper
partial-sum macro draws 0.174 mW, against 5.865 mW at full load.

Table 2 gives each macro clock pin's arrival, without derates, before and
after (``make eco-macro-pins``, run 11). Every pin lies within 15 ps of
release 1.0 at SS and at most 5 ps later at FF. The latest, halo bank 1 of
copy 0, arrives at 304.8 ps at SS, 45 ps inside the cap.

.. table:: Table 2. Macro clock pin arrival in ps, release 1.0 / 1.1

   ============================ ===================== ===================== =====================
   Pin                          SS                    TT                    FF
   ============================ ===================== ===================== =====================
   halo copy 0 bank 0 ``clk``   231.4 / 236.2 (+4.8)  169.6 / 173.7 (+4.1)  134.5 / 138.8 (+4.3)
   halo copy 0 bank 1 ``clk``   294.9 / 304.8 (+10.0) 214.3 / 220.5 (+6.2)  168.4 / 172.5 (+4.1)
   halo copy 0 bank 2 ``clk``   235.9 / 233.1 (-2.8)  174.0 / 172.8 (-1.2)  139.0 / 139.1 (+0.1)
   halo copy 0 bank 3 ``clk``   236.9 / 233.8 (-3.1)  175.0 / 173.7 (-1.3)  140.0 / 140.1 (+0.1)
   halo copy 1 bank 0 ``clk``   230.2 / 233.5 (+3.2)  168.5 / 171.1 (+2.6)  133.4 / 136.0 (+2.6)
   halo copy 1 bank 1 ``clk``   230.3 / 232.3 (+2.0)  168.6 / 170.7 (+2.1)  133.7 / 136.2 (+2.5)
   halo copy 1 bank 2 ``clk``   233.2 / 228.5 (-4.7)  171.2 / 167.5 (-3.7)  136.2 / 132.8 (-3.4)
   halo copy 1 bank 3 ``clk``   228.1 / 227.1 (-1.0)  166.0 / 166.2 (+0.1)  130.9 / 131.9 (+1.0)
   P0 ``rclk``                  228.2 / 229.2 (+1.0)  166.4 / 167.7 (+1.2)  131.5 / 133.1 (+1.6)
   P0 ``wclk``                  228.2 / 229.8 (+1.6)  166.4 / 168.2 (+1.8)  131.5 / 133.7 (+2.2)
   P1 ``rclk``                  232.2 / 229.9 (-2.3)  171.1 / 169.9 (-1.2)  136.6 / 136.1 (-0.5)
   P1 ``wclk``                  232.0 / 227.1 (-4.9)  170.8 / 166.8 (-4.0)  136.4 / 133.0 (-3.3)
   ============================ ===================== ===================== =====================

Table 3 gives the worst setup and hold of each macro's data and control
inputs and of its read data, from the ECO's own reports in the router's
extraction with derates (``6_eco_macros_before.rpt`` and
``6_eco_macros_after.rpt``, run 11). The worst hold at FF, 11.5 ps at halo
bank 0 of copy 0, stays above the 8 ps margin, which sign-off reads as
11.2 ps.

.. table:: Table 3. Macro paths in ps, release 1.0 / 1.1

   ==================== =============== =============== =============== =============== ===============
   Macro                Input setup SS  Input hold SS   Input hold FF   Read setup SS   Read hold FF
   ==================== =============== =============== =============== =============== ===============
   halo copy 0 bank 0   293.1 / 294.7   89.3 / 83.8     16.8 / 11.5     147.3 / 141.7   215.7 / 217.5
   halo copy 0 bank 1   204.8 / 209.8   103.9 / 93.5    26.7 / 22.5     100.3 / 89.8    240.6 / 242.4
   halo copy 0 bank 2   168.9 / 165.1   131.3 / 134.3   26.3 / 25.4     116.9 / 119.9   198.2 / 197.0
   halo copy 0 bank 3   190.1 / 185.5   139.4 / 142.8   34.3 / 33.6     115.4 / 118.9   202.6 / 201.0
   halo copy 1 bank 0   330.8 / 331.0   95.5 / 92.0     19.7 / 16.5     143.7 / 140.1   205.9 / 206.4
   halo copy 1 bank 1   258.1 / 258.5   103.1 / 100.5   22.7 / 19.4     168.2 / 165.6   206.9 / 206.5
   halo copy 1 bank 2   167.2 / 161.8   102.8 / 107.7   20.4 / 23.7     123.6 / 128.4   196.3 / 191.9
   halo copy 1 bank 3   245.9 / 238.6   112.8 / 113.8   24.0 / 23.0     131.0 / 132.1   193.4 / 192.6
   P0                   413.6 / 410.3   87.4 / 85.8     24.2 / 21.3     598.1 / 597.5   179.0 / 178.7
   P1                   250.6 / 245.5   104.4 / 110.3   29.1 / 33.1     592.6 / 594.9   180.0 / 178.9
   ==================== =============== =============== =============== =============== ===============

The twelve enable paths keep at least 139.9 ps of setup at SS at the gate's
enable pin (``6_eco_enables.rpt``, run 11). At the macro pins they lost up to
10.9 ps, from the OR2 in the path.

4 Sign-off
==========

Run 11's whole sign-off run of the ECO configuration took 112 minutes on 5
workers, side by side with run 12, and ended as follows (lines of the
report, notes left out but for those named):

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 23 (all): .../rtl/dce_fetch.sv:1109: bit 0 of a
           constant inverted in 'single_mask[3] ? neighbour_d : 64'd0'
   ERROR rtl          0 of 1 items passed, 5298 s
           error run: nothing behind [[retimed]] changed in the random
           cycles (u_psum.g_column[0].sum[14], u_psum.g_column[0].sum[15],
           u_psum.g_column[0].sum[16] and 37 more); check the design's
           clocks and each reset's level
   PASS  goals        2 of 2 items passed
   PASS  faults       6 of 6 items passed
           note: 4 faults are planted only at a release
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dce_eco (not signed off): 29 passed; failed: rtl;
           not applicable: antenna, rebuilt, levels, record

The other checks (macros, routing, corners, parasitics, electrical, sdc,
constrained and exceptions) passed as well. The figures of passed items
come from its report: IR drop 1.77% (11.1 mV) on VDD and 1.67% on VSS at
SS, both at partial-sum macro P0; coverage 99.683% of lines and 99.329% of
branches; mutants 29 of 30 (survivor 23, as in release 1.0) and 20 of 20
in control logic; sign-off power 69.72 mW, 43.76 mW of it in the macros;
DRC no judged violation, with 34,264 markers in 14 rules that stock blocks
break too, on 77 of 384 windows; clock slew 35.2 ps, port skew 25.3 ps.

The rtl check compares the final netlist with the RTL by proof, and over
random cycles where the proof is incomplete. The partial sums behind the
recoded MAC registers ([[retimed]] ``u_mac.*``) rest on those cycles, and
the check stops when none of them changes there. Random inputs start no
job, and the sums load only the partial-sum macro's read data with the MAC
result, so few random cycles reach them. With the read clock gated, the
macro's read data moves only with a read enable, which random cycles
seldom give. In run 11 none of the 40 sum bits changed. Run 13, on the same
layout, passed the check (below) with 31 of those bits never changed, so
the random cycles differ from run to run and the pass is marginal. The row
that listed the item as a fault of the tool after run 11 was taken off
``signoff/pending`` after run 13 (commit 73b0733). The full proof of the
team's equivalence check covers the same ground: ``make eco-eqcheck``
proves the ECO's final netlist equal to the patched RTL (runs 11 and 12:
``Verdict: EQUIVALENT (exit 0)``), and sign-off's equiv proves it equal to
the patched copy's synthesis register by register.

Run 12 (``make signoff`` with the release bars in a clean clone of
369d64b) rebuilt release 1.0 and the ECO bit for bit (final DEFs
683043a8... and 6090a327...) in 10 minutes. Its steps gave these lines:

::

   PASS handoff_lef / handoff_sdc / handoff_top            (release 1.0 views)
   PASS handoff_lef / handoff_sdc / handoff_top            (release 1.1 views)
   PASS handoff_shift: every port's shift-mode slack through the timing
        views within 3.0 ps of the netlist with its parasitics
   PASS handoff_lef_release: the abstract can replace the earlier release's
   PASS  SLVT share 5.4% of 69812 cells, gated flops 99.6%   (release 1.1)
   PASS macro_clock: 12 macro clock pins clocked only for an access or a
        core reset
   PASS insertion_delay: 3 corners within 350 ps            (both releases)
   PASS scan_flush: 8 chains shifted at 100 MHz in shift mode (both)
   PASS power_ratios idle/full 8.5%, partial/full 71.4%     (release 1.0)
   PASS block_power idle/full 6.6% (limit 15%)
   PASS block_power full 50.486 mW, release 1.0 61.627 mW (-18.1%)
   PASS macro_clock_pins: 12 pins within 15 ps at SS, at most 5 ps later
        at FF and under 350 ps
   XCHECK PASS                                              (both releases)
   Verdict: EQUIVALENT (exit 0)                             (both releases)
   FAIL block_power: no macro found in the layout
   make[1]: Target 'eco-signoff-run' not remade because of errors.

The ECO's sign-off run did not start in run 12. Its make target waited for
release 1.0's whole-block power figures, which the ECO's own checks made
too, and the two makes of them at once wrote the same files: the first
read a spoilt power report (``no macro found``) and failed, and the
second, later, gave the expected figures (``FAIL block_power idle/full
61.5%``, the release 1.0 figure that the ECO is compared with). Commit
0e58f5d leaves those figures to the ECO's own checks alone. Run 12 was not
repeated after it, for lack of time. Release 1.0's sign-off run in run 12 ended in ``SIGNOFF PASS dce: 30
passed; not applicable: frozen, antenna, rebuilt, levels``, with the release
bars, faults 14 of 14 and record 22 of 22, so release 1.0's configuration
still passes on release 1.0's layout. Run 12 took 185 minutes, and its make
ended with an error from the ECO's sign-off target alone.

Run 13 is ``signoff run signoff/dce_eco.toml --release -j 6`` in the working
checkout (started at 369d64b with the rtl row pending), for the release bars
and the release faults of the ECO configuration. By the time this record was written it
had passed 29 checks (lock, size, structure, design, placement, grid,
frozen, equiv, crossings, lvs, parasitics, electrical, slack, corners,
coverage, macros, exceptions, constrained, clocks, sdc, bench, routing,
power, gatesim, ir, drc, mutants, rtl and goals among them) with none
failed, and the rtl check ended as follows:

::

   PASS  rtl          7 of 7 items passed, 4658 s
           note: behind [[retimed]], and never changed in the random cycles:
           u_psum.g_column[0].sum[15], u_psum.g_column[1].sum[14],
           u_psum.g_column[1].sum[15], ... and 26 more
           note: not a full proof: 223 of 59911 compare points rest on
           20000 random cycles

It ended as follows, after 130 minutes:

::

   ERROR faults       9 of 10 items passed, 3089 s
           error eco_idle_gates_open: the command fails without the fault:
           make[1]: *** [checks/checks.mk:25: power-ratios] Error 1
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL dce_eco (not signed off): 30 passed; failed: faults;
           not applicable: antenna, rebuilt, levels

The fault's clean copy of the build folder held the stamp of the workload
traces without the traces, which are over 1 MB and not copied, while the
stamp's recorded paths still led to the original folder. The traces were
taken as present, and the power-ratio script found none
(``FAIL power_ratios: no trace .../build/eco/checks/traces/full.vcd``).
The next commit checks the traces in the folder asked for, so a copy
simulates them again; it was seen to refuse a copied stamp, and the fault
was not run again. The other nine faults were caught, the three other
release faults among them.

Run 14 is ``make signoff SIGNOFF_FLAGS="--release -j 4"`` in a clean clone
of 8c7e555 with an empty build folder, 191 minutes. It rebuilt release 1.0
and the ECO bit for bit (final DEFs 683043a8... and 6090a327...), and every
own check, hand-off check, four-state check and equivalence check of both
releases passed (the same figures as run 12: block power 6.6% and 50.486
mW against 61.627 mW, standard-cell ratios 7.9% and 71.2%, 12 macro pins
within their budget, 12 macro clock pins clocked only for an access or a
core reset, LEF equal to release 1.0's, shift views within 2.23 ps at SS
and 1.73 ps at FF, ``XCHECK PASS`` and ``Verdict: EQUIVALENT`` for both).
Its two sign-off runs ended as follows:

::

   PASS  faults       14 of 14 items passed, 5518 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt,
           levels

   ERROR rtl          0 of 1 items passed, 5249 s
           error run: nothing behind [[retimed]] changed in the random
           cycles (u_psum.g_column[0].sum[14], u_psum.g_column[0].sum[15],
           u_psum.g_column[0].sum[16] and 37 more); check the design's
           clocks and each reset's level
   ERROR faults       9 of 10 items passed, 5072 s
           error macro_gates_open_power: bash had not finished after 60
           minutes (patience = 3 triples every time-out)
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL dce_eco (not signed off): 29 passed; failed: rtl, faults;
           not applicable: antenna, rebuilt, levels

The fault ``eco_idle_gates_open``, which failed in run 13 on a copied trace
stamp, was caught. The clean run of ``macro_gates_open_power`` started 87
minutes into the ECO's run, when the ECO's own checks, side by side with
it, had not yet written release 1.0's whole-block power figures (they did
so 31 minutes later). Its copy of the project held neither those figures
nor the ECO's traces, which are over 1 MB and not copied, so it simulated
the workload on both layouts and extracted both, under the load of both
sign-off runs, and ran out of its 60 minutes. Commit 7ca5c5a makes the
ECO's traces and release 1.0's figures once, before the ECO's sign-off run
and its own checks start (``eco-figures``), and names the ECO's traces
under ``needs`` for the three trace faults, so the clean run reads them and
only the damaged layout is simulated again.

Run 15, a whole ``--record`` run of the ECO configuration in the working
checkout beside run 14, passed every check up to goals (rtl 7 of 7) and
was then stopped by the kernel for lack of memory, with three sign-off runs
and their simulations on the 47 GB machine; it wrote no record. Run 16
repeated it with 3 workers, beside run 17, after 110 minutes:

::

   PASS  rtl          7 of 7 items passed, 4788 s
           note: behind [[retimed]], and never changed in the random cycles:
           u_psum.g_column[1].sum[14], ... and 25 more
   PASS  faults       6 of 6 items passed, 1286 s
           note: 4 faults are planted only at a release
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dce_eco: 30 passed; not applicable: antenna, rebuilt,
           levels, record

Its figures equal run 11's, so the record file did not change: setup
+29.81 ps, hold +11.19 ps, power 69.722 mW, 61,228 cells in the patched
copy's synthesis, cell area 12,784 um2, wire length 442,450 um.

Run 17 is the release run of the ECO configuration on run 14's
clean-built layouts and figures, with commit 7ca5c5a's configuration and
make files, beside run 16. The clean run of ``macro_gates_open_power``
read the ECO's traces and release 1.0's figures and took 16 minutes, where
it had run out of 60 in run 14. The run ended as follows, after 108
minutes:

::

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 12 changes
   PASS  rtl          7 of 7 items passed, 3647 s
           note: behind [[retimed]], and never changed in the random cycles:
           u_psum.g_column[0].sum[15], ... and 26 more
   PASS  faults       10 of 10 items passed, 2822 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1 was so signed off with the release bars (run 17) and with a
record (run 16), and release 1.0 on its own layout (runs 12 and 14), but
not yet in one ``make signoff`` from a clean checkout.

The rtl check had then run six times on the same RTL and layout: it stopped
in runs 11 and 14 with none of the 40 partial-sum bits changed, and passed
in runs 13, 15, 16 and 17 with 30 or 31 of them never changed, a different
set in run 16. Both stops came in runs where the ECO's sign-off run went
side by side with release 1.0's inside one make, but run 15 passed under
the same load, so the load was not shown to be the cause. Commit 765b863
listed the item in ``signoff/pending`` as a fault of the tool, with ``make
eco-eqcheck`` standing in.

Run 18 is ``make signoff SIGNOFF_FLAGS="--release -j 4"`` in a clean clone
of 122c4aa with an empty build folder, the make order of 7ca5c5a in a clean
checkout for the first time. It took 179 minutes and its make ended with
exit status 0. It rebuilt release 1.0 and the ECO bit for bit (final DEFs
683043a8... and 6090a327...), and every own check, hand-off check,
four-state check and equivalence check of both releases passed with the
figures of runs 12 and 14: block power idle/full 6.6%, full load 50.486 mW
against release 1.0's 61.627 mW (-18.1%), standard-cell ratios 7.9% and
71.2% (release 1.0: 8.5% and 71.4%), 12 macro clock pins clocked only for
an access or a core reset, 12 macro pins within their budget, insertion
within 350 ps at 3 corners and scan flush of 8 chains of 2,475 flops for
both releases, SLVT 5.4% and gated flops 99.6%, LEF equal to release 1.0's,
shift views within 2.23 ps at SS and 1.73 ps at FF, ``XCHECK PASS`` and
``Verdict: EQUIVALENT (exit 0)`` for both. The one ``FAIL block_power
idle/full 61.5%`` line in its log is release 1.0's figure, which the ECO is
compared with. Its two sign-off runs ended as follows:

::

   PASS  rtl          7 of 7 items passed, 3928 s
           note: behind [[retimed]], and never changed in the random cycles:
           u_psum.g_column[1].sum[14], ... and 25 more
   PASS  faults       14 of 14 items passed, 4386 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt,
           levels

   PASS  frozen       5 of 5 items passed, 346 s
           note: placement: frozen.except allows 12 changes
   PASS  rtl          7 of 7 items passed, 4454 s
           note: behind [[retimed]], and never changed in the random cycles:
           u_psum.g_column[0].sum[15], ... and 26 more
           note: not a full proof: 223 of 59911 compare points rest on
           20000 random cycles
           note: nothing fails under the pending row dce_eco:rtl in signoff
           1.6d: remove the row if its fault is mended
   PASS  faults       10 of 10 items passed, 2866 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, rebuilt, levels

**Run 18 is the clean-checkout sign-off of release 1.1: one ``make
signoff`` from a clean checkout gave SIGNOFF PASS with the release bars for
the ECO's configuration and for release 1.0's, and every own check
passed.** Its sign-off figures equal the record: release 1.1 setup +29.81
ps at SS, hold +11.19 ps at FF, power 69.722 mW, 61,228 cells in the
patched copy's synthesis; release 1.0 +31.80 ps, +11.98 ps, 80.878 mW.

Run 19 tried the rtl row again on the run 11 layout, the working
checkout's: ``--only rtl`` passed alone in 1,442 s and beside run 18's two
sign-off runs in 1,490 s, each with the same 31 of 40 bits never changed
as in runs 13, 15, 17 and 18. The check has so stopped in 2 and passed in
9 of its 11 runs on these inputs. Release 1.0's check in run 18 also left
30 of its 40 bits unchanged, so release 1.0 rests on as few moving bits
as the ECO, and its check has not stopped in any run. Sign-off's rule is
that a row under which nothing fails is removed, so the ``dce_eco:rtl`` row
was taken off ``signoff/pending`` after runs 18 and 19. The cause of the two
stops was not found, and a run in which the check stops again ends in
SIGNOFF FAIL; ``make eco-eqcheck`` (``Verdict: EQUIVALENT (exit 0)``, runs
11, 12, 14 and 18) proves the same netlist equal to the patched RTL in full.


5 Failed or unchecked
=====================

- Sign-off's rtl check gave different verdicts on the same inputs: it
  stopped in runs 11 and 14 and passed in runs 13, 15, 16, 17, 18 and both
  runs of 19. The cause was not found. Its row was taken off
  ``signoff/pending`` because nothing failed under it in run 18, so a run
  in which the check stops again ends in SIGNOFF FAIL. The team's
  equivalence check proves the same netlist equal to the patched RTL in
  full.
- Runs 12 and 14, the earlier clean-checkout runs, did not give SIGNOFF
  PASS for both configurations; run 18 did, with the make order of
  7ca5c5a.
- Three sign-off runs at once, with their simulations, ran the 47 GB
  machine out of memory (run 15). Two at once did not.
- The whole-block power figures rest on typical-only macro views, so the
  macros' power at SS is an estimate.
- The macro clock check judges edges in the three workload windows on the
  ECO netlist. The windows hold no core reset, so its reset case is judged
  only by the bench's check on RTL and netlists, and ``scan_en`` is not seen
  from inside the macro models: an edge that only ``scan_en`` passes counts
  as a failure.
- The partial-sum model's check that a read is written back runs at its
  write clock, so with the write clock gated it is judged only at the next
  write or at the end of a run. The check is locked and was not changed.
- The register insertion at SS rose from 263.8 to 274.3 ps at its maximum:
  the core reset synchronizer shares ``clknet_leaf_108_core_clk`` with the
  gate of halo bank 1 of copy 0, whose clock pin loads the net more than the
  buffer did. The register mean moved from 243.3 to 243.6 ps, and the
  port skew at that synchronizer is 25.3 ps against a limit of 46.9 ps
  (sign-off clocks, run 11).
- The tap rule works on the router's extraction with derates, and the
  per-pin check on an OpenROAD extraction without them. The two differed
  by up to 2.5 ps at FF, which is why the rule keeps 2.5 ps in hand; halo
  bank 0 of copy 0 came out 4.3 ps later at FF, 0.7 ps inside the budget.
