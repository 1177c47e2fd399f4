..
   ===========================================================================
   11_error_responses.rst : release 1.1.1, fill test and completion decode
   ===========================================================================

=================================
Run 24: release 1.1.1 ECO, trials
=================================

1 What was run
==============

Run 24 is the working checkout from commit 59c4d24 on, with the layouts of
releases 1.0 and 1.1 rebuilt from this checkout first (final DEF SHA-256
683043a8... and 6090a327..., equal to run 23). The whole sign-off run of
release 1.1.1 was not run. Table 1 lists the steps that were.

.. table:: Table 1. Steps of run 24

   ===================================== ==========================================================
   Step                                  Result
   ===================================== ==========================================================
   Bench, patched RTL, 12 runs           all pass, ``pass_cycles`` 576, ``pass_cycles_latency72`` 576
   fill_errors part on release 1.1       fails: pixel (7, 0) 0x16, expected 0xb1 (case A); B, C and
                                         the empty quadrant fail as well
   Crossing unit bench, release 1.1      CROSSING FAIL, 55 of 354 cases
   Crossing unit bench, release 1.1.1    CROSSING PASS in Verilator and in the four-state simulator
   ECO script on release 1.1             setup +17.2 ps at SS, hold +12.2 ps at FF and +29.6 ps at
                                         SS, no router marker, no release cell moved or resized
   ``make eco-errors-function``          lock, design and bench pass (16 of 16 bench items)
   Equivalence, filled database          INCONCLUSIVE after 1,800 s (release 1.1 took under 570 s)
   Workload traces of release 1.1.1      FAIL, DONE not set 23.4 ns after the last beat
   ===================================== ==========================================================

2 ECO trials
============

The first trial inserted logic that synthesis had built for area, with no
timing. c_copy drove 24 loads through one INVx1, slews reached 357 ps and
setup was -548.9 ps at SS. With a 300 ps bound between the module's ports,
drive and load given, setup after the cells went in was -45.2 ps, and a setup
repair of the new cells alone, with the release's cells under dont_touch,
ended at +9.4 ps. Without dont_touch, the hold repair had resized 39 of the
release's buffers, which the frozen placement does not allow. The worst path
runs from ``held_quadrant_mode`` through the release's own origin multiplexer
(arrival 857 ps) into the subtraction of the new fill bounds.

The crossing unit bench then found two more faults in the first mend of the
completion decode: a core reset after four completions left ERROR set for the
next good job, because the error count was only loaded while the done count
moved, and a 1 ns core pulse that ends just before a fabric edge counted
phantom completions, which release 1.1 shows too. The discard now loads the
error count, and completions are discarded for one more cycle. With these and
one more scan flop the final trial gave::

    # after the ECO
    func_slow   setup     17.2 ps  hold     29.6 ps
    func_fast   setup    288.3 ps  hold     12.2 ps

and four chains of 2,481 flops and four of 2,480. The hold repair added or
changed 161 cells, all of them new.

3 Open
======

* The equivalence check of the filled database did not decide within 1,800
  s. The 12 bench runs pass on the patched RTL, but no gate-level run of the
  release 1.1.1 netlist passed yet.
* The workload traces for the power checks use release 1.0's testbench. Its
  DONE deadline of 5 fabric periods after the last beat is missed by the
  extra done register, as the DCE Interface Specification, Section 3.2, now
  states (6 fabric cycles). The patched bench has the new deadline, and
  ``checks/workload_traces.py`` must be pointed at it.
* The whole sign-off run, the hand-off views and the own checks of release
  1.1.1 were not run. ``signoff/pending`` lists the three items.
