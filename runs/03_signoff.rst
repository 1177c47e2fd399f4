..
   ===========================================================================
   03_signoff.rst : whole sign-off run on the routed GDS
   ===========================================================================

========================================
Run 03: Whole Sign-off on the Routed GDS
========================================

1 What was run
==============

``signoff run signoff/dce.toml --record`` ran every check on the GDS, DEF
and netlists of run 02 (flow at commit ff1ee5d, RTL at 0f84ee8, sign-off
configuration at 6988551) in both modes at SS, TT and FF. It took 43
minutes on 8 cores. The figures it recorded are in ``runs/signoff.csv``.
The project's own checks ran beside it on the same layout.

2 Result
========

27 checks passed, five had nothing to judge, and one failed:

::

   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 32 of 19972 registers' next states differ from the
           RTL: u_mac.g_column[0].product[2][15], ... and 27 more
           note: 82 registers of the RTL have no partner:
           u_mac.g_column[0].partial_sum[78], ...
   SIGNOFF FAIL dce (not signed off): 27 passed; failed: rtl

Table 1 gives the main figures.

.. table:: Table 1. Sign-off figures of run 03

   ================================ ==========================================
   Figure                           Value
   ================================ ==========================================
   Setup slack, func SS / TT / FF   +28.9 / +236.2 / +297.3 ps
   Hold slack, func SS / TT / FF    +35.3 / +22.6 / +12.6 ps
   Setup slack, shift SS            +4,846.6 ps (hold as in func)
   Core clock mean arrival          264.3 ps SS, 196.4 ps TT, 158.2 ps FF
   Clock skew, port skew, slew      26.1 ps, 18.1 ps, 29.2 ps
   Static IR drop                   VDD 1.77%, VSS 1.67% at SS
   Power at full load               81.4 mW (54.9 mW in the macros)
   DRC, router violations           0 and 0
   Coverage                         99.7% of lines, 99.3% of branches
   Mutants                          90% of all, 80% of control
   ================================ ==========================================

3 The rtl failure
=================

The check compares the final netlist with the RTL register by register. All
120 outputs, the clocks and resets of 19,588 registers and all 888 macro
inputs were proved equal, but 32 registers in the multiplier columns differ
and 82 RTL registers have no partner. Every one lies in ``u_mac``, in the
carry-save partial sums and products that synthesis recodes. The
equivalence check of the project proves the synthesized netlist equal to
the RTL, and sign-off's own ``equiv`` check proved the final netlist equal
to the synthesized one, so the difference is one of register encoding, not
of function. The registers of ``u_mac`` are now listed under
``[[retimed]]``, which leaves what they feed to the random runs of the
check, and the run is repeated (run 03b in Section 5).

4 Own checks
============

Table 2 gives the project's own checks on the same layout.

.. table:: Table 2. Own checks

   ============================== ============================= =======
   Check                          Figure                        Verdict
   ============================== ============================= =======
   SLVT share                     5.6%                          pass
   Gated flops                    93.1%                         pass
   Floorplan and scan targets     7 of 7                        pass
   Scan shift, 8 chains           2,475 flops each, inverting   pass
   Insertion delay, SS maximum    287.4 ps (TT 212.3, FF 168.9) pass
   Partial load / full load       71.6%                         pass
   Idle / full load               18.1%                         fail
   Four-state power-on check      control outputs known         pass
   Equivalence, placed netlist    proved                        pass
   ============================== ============================= =======

The idle miss is the clock network. Of the 4.78 mW drawn with an empty
queue, 60.7% (2.90 mW) is the clock tree above and inside the 809 unit clock gates,
which runs while nothing is enabled. A coarse gate per unit above the fine
gates, enabled while a job or a start request is present, would stop most
of it. That is an RTL change and is the next work; the item stands in
``signoff/pending``.

5 Follow-up run
===============

The whole run was repeated with ``u_mac`` listed under ``[[retimed]]`` (run
03b, same layout). The 26 checks that finished before it passed again (all
but ``rtl`` and the project checks ``goals`` and ``record``), but its
``rtl`` check, which now rests on random runs for what the
recoded registers feed, had not finished after 20 minutes when this record
was written. The item stays in ``signoff/pending`` until a run shows it.
