..
   ===========================================================================
   08_handoff_typical.rst : hand-off views timed at TT
   ===========================================================================

========================================
Run 20: Hand-off views timed at TT
========================================

1 What was run
==============

The top-level checks of the hand-off views timed the Liberty views against
the routed netlist at SS and FF only, so the TT views of both releases and
the shift-mode TT view of release 1.1 reached the NPU top untimed. Commit
d583e73 adds the typical corner to both checks and two release faults that
damage only a typical view. The layouts and views are unchanged: run 20
used the working checkout's build, whose final DEFs equal those of run 18.

- ``make handoff-checks`` and ``make eco-handoff-checks`` at d583e73.
- ``signoff run signoff/dce.toml --release -j 6`` and ``signoff run
  signoff/dce_eco.toml --release -j 6`` at d583e73, side by side, for the
  new faults. Sign-off takes no ``--only`` with the release bars, so both
  were whole runs.

2 Results
=========

Before the change, a probe ran the two scripts at TT alone on the working
checkout's views: every port passed, and with the tables of one pin grown by
20 ps in the typical view (``axis_tready``, and ``scan_in[3]`` in the shift
view) each check failed at that pin alone, the view 19.7 to 20.1 ps below
the netlist. Run
20's own checks gave these lines at TT for release 1.1's views. Release
1.0's functional slacks at TT are within 4.4 ps of them, and its views
agree with its netlist within 0.3 ps as well.

::

   typical AXI4 (north)          setup      286.3     286.0    -0.3
   typical AXI4 (north)          hold        54.6      54.7    +0.1
   typical AXI4-Stream (east)    setup      240.0     239.9    -0.1
   typical AXI4-Stream (east)    hold        57.2      57.1    -0.0
   typical AHB-Lite, irq (west)  setup     1545.2    1545.4    +0.2
   typical AHB-Lite, irq (west)  hold        68.0      68.3    +0.3
   PASS handoff_top typical: 302 port bits, 0 with a slack more than 3.0 ps apart
   PASS handoff_shift typical: 321 port bits, 0 with a slack more than 3.0 ps
        apart or untimed; largest difference setup 2.16 ps (scan_en), hold
        1.36 ps (scan_en)

Both makes ended with exit status 0, and the SS and FF lines equal run 18's.

The ECO's sign-off run ended as follows after 112 minutes. The new fault's
damaged copy failed at TT alone (``FAIL handoff_shift typical: 321 port
bits, 2 with a slack more than 3.0 ps apart``, with SS and FF passing):

::

   PASS  rtl          7 of 7 items passed, 3844 s
           note: behind [[retimed]], and never changed in the random cycles:
           u_psum.g_column[0].sum[15], ... and 26 more
   PASS  faults       11 of 11 items passed, 2828 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0's run ended in ``SIGNOFF PASS dce: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, with ``faults 15 of 15`` and ``record 22
of 22``. Its new fault's damaged copy failed at TT alone (``FAIL
handoff_top typical: 302 port bits, 2 with a slack more than 3.0 ps
apart``). Both runs gave the figures of the record, so ``runs/signoff.csv``
did not change. The ECO's rtl check passed again, with 31 of its 40
partial-sum bits never moved, so it has stopped in 2 of its 12 runs.

3 Failed or unchecked
=====================

Nothing failed. The TT lines are timed on the views of the run 11 layout
in the working checkout, not in a clean-checkout ``make signoff``: tag
``v1.1`` (run 18) still times the views at SS and FF only.
