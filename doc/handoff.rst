..
   ===========================================================================
   handoff.rst : one-page hand-off note for the NPU top
   ===========================================================================

=====================
DCE Hand-off Note
=====================

1 Block and views
=================

The DCE is a flat ASAP7 hard macro of 232.524 x 156.6 um that runs
``core_clk`` at 1,066 MHz and ``fabric_clk`` at 250 MHz. Release 1.1 is
release 1.0 with each SRAM clock pin gated by its access enable, and release
1.1.1 is release 1.1 with two faults of the error responses mended (Section
7). Each is made as a functional ECO on the routed database of the release
before it. The outline, pins, supply straps and LEF abstract are those of
release 1.0, so a top that holds release 1.0 or 1.1 takes release 1.1.1
without a change of floorplan or routing.

``make signoff`` builds the three releases: release 1.0's views into
``build/flow/views``, release 1.1's into ``build/eco/views`` and release
1.1.1's into ``build/eco_errors/views``. Figures of release 1.0 come from
the run 08 layout and figures of release 1.1 from the run 11 layout, which
later runs rebuilt bit for bit; release 1.0 and 1.1 were last signed off
with the release bars by run 23. Figures of release 1.1.1 come from the
layout of commit 47394eb, built in run 25 and rebuilt bit for bit from a
clean checkout in runs 27 and 28. Run 28 signed it off with the release bars
and passed every own check of the three releases. Each figure names the
script or sign-off run that gave it. The DCE Integration Notes hold the
detail behind each figure.

.. table:: Table 1. Views of release 1.1.1

   ================================== =============================================
   View                               Corner and content
   ================================== =============================================
   ``dce.gds``, ``dce.lef``           layout, and its abstract with M9 supply pins
   ``dce.v``, ``dce.spef``            routed netlist and extracted parasitics
   ``dce_slow.lib``                   SS, 0.63 V, 100 C, functional mode
   ``dce_typical.lib``                TT, functional mode
   ``dce_fast.lib``                   FF, functional mode
   ``dce_shift_CORNER.lib``           SS, TT and FF, shift mode (from release 1.1)
   ``dce_func_handoff_CORNER.sdc``    functional budgets resolved to numbers
   ``dce_shift_handoff_CORNER.sdc``   shift budgets resolved to numbers
   ================================== =============================================

Through the views of release 1.1.1 every port's slack agrees with the routed
netlist and its parasitics within 3.0 ps at SS, TT and FF, setup and hold:
each interface's worst slack within 0.3 ps in functional mode, and every
port within 2.47 ps in shift mode, the largest difference at ``scan_en``
(``make eco-errors-handoff-checks``, runs 27 and 28). The stand-alone
constraints time every port as the committed ones within 0.47 ps. The views
carry no derate, so the top must apply its 5% OCV to them.

2 Clock insertion delay
=======================

Table 2 gives the clock arrival at the block's clock pins per corner, from
extracted parasitics without derates (``make insertion-delay``, ``make
eco-insertion-delay`` and, for release 1.1.1, ``make eco-errors-checks``,
run 27). The core-clock budgets of the ports count from the register mean,
which releases 1.1 and 1.1.1 keep within 0.5 ps.

.. table:: Table 2. Insertion delay in ps, minimum / mean / maximum, by release

   ======== ===================== ===================== =====================
   Corner   core_clk registers    core_clk macros       fabric_clk registers
   ======== ===================== ===================== =====================
   SS 1.0   231.1 / 243.3 / 263.8 228.1 / 236.8 / 294.9 136.8 / 145.1 / 147.2
   SS 1.1   231.1 / 243.6 / 274.3 227.1 / 237.1 / 304.8 136.8 / 145.1 / 147.2
   SS 1.1.1 231.3 / 243.8 / 274.6 227.1 / 237.2 / 305.2 137.0 / 145.4 / 148.0
   TT 1.0   169.3 / 177.7 / 191.6 166.0 / 173.5 / 214.3 100.0 / 106.8 / 109.8
   TT 1.1   169.3 / 177.9 / 198.1 166.2 / 174.1 / 220.5 100.0 / 106.8 / 109.8
   TT 1.1.1 169.3 / 178.0 / 198.3 166.2 / 174.1 / 220.7 100.2 / 107.0 / 110.4
   FF 1.0   131.5 / 140.9 / 150.5 130.9 / 137.7 / 168.4 79.6 / 86.1 / 89.4
   FF 1.1   131.5 / 141.0 / 154.6 131.9 / 138.6 / 172.5 79.6 / 86.1 / 89.4
   FF 1.1.1 131.5 / 141.1 / 154.7 131.9 / 138.6 / 172.6 79.7 / 86.3 / 89.9
   ======== ===================== ===================== =====================

3 Power
=======

Table 3 gives the whole block's power at SS from the gate-level workload,
with the macros' Liberty power (``make base-block-power``, ``make
eco-block-power`` and ``make eco-errors-checks``, runs 11 and 27). The
macros have typical-only views, so their share is an estimate. From release
1.1 on, an idle macro draws only its leakage.

.. table:: Table 3. Power per window, release 1.0 / 1.1 / 1.1.1

   ============ ============================ ============================ ====================
   Window       Whole block (mW)             Macros (mW)                  Share of full load
   ============ ============================ ============================ ====================
   Full load    61.627 / 50.486 / 50.542     35.710 / 24.599 / 24.599     100% each
   Partial      54.226 / 35.715 / 35.766     35.717 / 17.283 / 17.283     88.0% / 70.7% / 70.8%
   Idle         37.900 / 3.346 / 3.350       35.703 / 1.289 / 1.289       61.5% / 6.6% / 6.6%
   ============ ============================ ============================ ====================

The standard cells alone draw 7.9% of their full-load power when idle and
71.2% at partial load in releases 1.1 and 1.1.1 (limits 15% and 75%, ``make
eco-errors-checks``, run 27). Of release 1.1.1's 19,851 flops, 99.6% sit
behind clock gates. Sign-off's power check, which adds the macro power that
the specification states, gives 69.8 mW at full load for release 1.1.1,
69.7 mW for 1.1 and 80.9 mW for 1.0.

4 Supply and pins
=================

Static IR drop inside the block is 1.77% (11.1 mV) on VDD and 1.67% (10.5
mV) on VSS at SS for release 1.1.1, of the 3% limit (sign-off, runs 27 and
28), and 1.79% and 1.67% for release 1.0 (run 08). The NPU top's own drop
from the bumps to the M9 pins adds to it. The supply pins are 10 VDD and 11
VSS straps on M9. Signal pins are on the north edge (182 on M5, ``core_clk``
at its middle), the east edge (39 on M4) and the west edge (103 on M4). The
south edge has none, and signals inside the block use M1 to M7. Releases 1.1
and 1.1.1 change none of them.

5 Margins the top must keep
===========================

The port budgets of the DCE Integration Notes, Table 1, hold from the
register mean of Table 2, and the stand-alone constraints give them as
numbers per corner. Hold inside the block is +12.0 ps at FF with the 8 ps
uncertainty included in release 1.1.1 (+11.2 ps in 1.1, +12.0 ps in 1.0),
which covers the 4 to 6 ps that flat timing at the top can cost. Setup
inside the block is +29.8 ps at SS (+29.8 ps in 1.1, +31.8 ps in 1.0). All
are sign-off's (runs 09, 11, 25 and 28).

6 What changed in release 1.1
=============================

Each of the twelve SRAM clock pins has a clock gate on its access enable,
open in core reset and under ``scan_en``, in place of the clock buffer that
hung the pin on the tree. A macro sees a clock edge only in a cycle that
reads or writes it, and the function at every port and register is that of
release 1.0. The ECO added 24 cells, removed 12 and moved none, and added no
hold buffer. The shift-mode timing views are new.

7 What changed in release 1.1.1
===============================

A beat with SLVERR or DECERR counts as zero, as before, and each output is
now the arithmetic of the specification at the sample positions with the
errored beat as zero: a live sample is read from its halo copy only when its
neighbours inside the image lie in the region that the copy's fill wrote,
and is otherwise a single read. EVENTS.DONE and EVENTS.ERROR of one
completion are set in the same fabric cycle, and a core reset discards both
or neither (DCE Interface Specification, Section 3.2). Without error
responses the reads, outputs and the 576-cycle pass are those of release
1.1. The ports, their budgets and the views' contents are unchanged. The ECO
added 485 cells (45 flops, 2 clock gates, 271 logic cells, 167 hold buffers)
and removed, resized or moved none. The minimum, mean and maximum insertion
delays of Table 2 moved by at most 0.8 ps, and the new
fill-bound flops, behind their own clock gates, set the block's clock slew
to 45.7 ps of the 60 ps limit.
