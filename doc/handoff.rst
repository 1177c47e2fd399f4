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
release 1.0 with each SRAM clock pin gated by its access enable, made as a
functional ECO on release 1.0's routed database. Its outline, pins, supply
straps and LEF abstract are those of release 1.0, so a top that holds
release 1.0 takes it without a change of floorplan or routing.

``make signoff`` builds both releases: release 1.0's views into
``build/flow/views`` and release 1.1's into ``build/eco/views``. Release 1.1
adds a shift-mode timing view per corner. Figures of release 1.0 come from
the run 08 layout, which runs 10, 12, 14 and 18 rebuilt bit for bit;
figures of release 1.1 from the run 11 layout, which runs 12, 14 and 18
rebuilt bit for bit. Release 1.0 passed sign-off with the release bars in
runs 09, 10, 12, 14 and 18, and release 1.1 in runs 17 and 18. Run 18 is
one ``make signoff`` from a clean checkout that signed off both releases
and passed every own check. Each figure names the script or sign-off
run that gave it. The DCE Integration Notes hold the detail behind each figure.

.. table:: Table 1. Views of release 1.1

   ================================== =============================================
   View                               Corner and content
   ================================== =============================================
   ``dce.gds``, ``dce.lef``           layout, and its abstract with M9 supply pins
   ``dce.v``, ``dce.spef``            routed netlist and extracted parasitics
   ``dce_slow.lib``                   SS, 0.63 V, 100 C, functional mode
   ``dce_typical.lib``                TT, functional mode
   ``dce_fast.lib``                   FF, functional mode
   ``dce_shift_CORNER.lib``           SS, TT and FF, shift mode (new in 1.1)
   ``dce_func_handoff_CORNER.sdc``    functional budgets resolved to numbers
   ``dce_shift_handoff_CORNER.sdc``   shift budgets resolved to numbers
   ================================== =============================================

Through the views every port's slack agrees with the routed netlist and its
parasitics within 1.08 ps in functional mode and 2.23 ps in shift mode, at SS
and FF, setup and hold (``make eco-handoff-checks``, run 11). At TT, timed
at a top level since run 20 (commit d583e73), each interface's worst slack
agrees within 0.3 ps in functional mode and every port within 2.16 ps in
shift mode. The views carry no derate, so the top must apply its 5% OCV to
them.

2 Clock insertion delay
=======================

Table 2 gives the clock arrival at the block's clock pins per corner, from
extracted parasitics without derates (``make insertion-delay`` and ``make
eco-insertion-delay``). The core-clock budgets of the ports count from the
register mean, which release 1.1 keeps to 0.3 ps.

.. table:: Table 2. Insertion delay in ps, minimum / mean / maximum, release 1.0 above 1.1

   ======= ===================== ===================== =====================
   Corner  core_clk registers    core_clk macros       fabric_clk registers
   ======= ===================== ===================== =====================
   SS 1.0  231.1 / 243.3 / 263.8 228.1 / 236.8 / 294.9 136.8 / 145.1 / 147.2
   SS 1.1  231.1 / 243.6 / 274.3 227.1 / 237.1 / 304.8 136.8 / 145.1 / 147.2
   TT 1.0  169.3 / 177.7 / 191.6 166.0 / 173.5 / 214.3 100.0 / 106.8 / 109.8
   TT 1.1  169.3 / 177.9 / 198.1 166.2 / 174.1 / 220.5 100.0 / 106.8 / 109.8
   FF 1.0  131.5 / 140.9 / 150.5 130.9 / 137.7 / 168.4 79.6 / 86.1 / 89.4
   FF 1.1  131.5 / 141.0 / 154.6 131.9 / 138.6 / 172.5 79.6 / 86.1 / 89.4
   ======= ===================== ===================== =====================

3 Power
=======

Table 3 gives the whole block's power at SS from the gate-level workload,
with the macros' Liberty power (``make base-block-power`` and ``make
eco-block-power``, run 11). The macros have typical-only views, so their
share is an estimate. In release 1.1 an idle macro draws only its leakage.

.. table:: Table 3. Power per window, release 1.0 / 1.1

   ============ ===================== ===================== =====================
   Window       Whole block           Macros                Share of full load
   ============ ===================== ===================== =====================
   Full load    61.627 / 50.486 mW    35.710 / 24.599 mW    100% / 100%
   Partial      54.226 / 35.715 mW    35.717 / 17.283 mW    88.0% / 70.7%
   Idle         37.900 / 3.346 mW     35.703 / 1.289 mW     61.5% / 6.6%
   ============ ===================== ===================== =====================

The standard cells alone draw 7.9% of their full-load power when idle and
71.2% at partial load in release 1.1 (limits 15% and 75%, ``make
eco-power-ratios``). Of the 19,806 flops, 99.6% sit behind clock gates.
Sign-off's power check, which adds the macro power that the specification
states, gives 69.7 mW at full load for release 1.1 and 80.9 mW for 1.0.

4 Supply and pins
=================

Static IR drop inside the block is 1.79% (11.3 mV) on VDD and 1.67% (10.5 mV)
on VSS at SS for release 1.0, of the 3% limit (sign-off run 08). The NPU
top's own drop from the bumps to the M9 pins adds to it. The supply pins are
10 VDD and 11 VSS straps on M9. Signal pins are on the north edge (182 on
M5, ``core_clk`` at its middle), the east edge (39 on M4) and the west edge
(103 on M4). The south edge has none, and signals inside the block use M1 to
M7. Release 1.1 changes none of them.

5 Margins the top must keep
===========================

The port budgets of the DCE Integration Notes, Table 1, hold from the
register mean of Table 2, and the stand-alone constraints give them as
numbers per corner. Hold inside the block is +11.2 ps at FF with the 8 ps
uncertainty included in release 1.1 (+12.0 ps in 1.0), which covers the 4
to 6 ps that flat timing at the top can cost. Setup inside the block is
+29.8 ps at SS (+31.8 ps in 1.0). Both are sign-off's (runs 09 and 11).

6 What changed in release 1.1
=============================

Each of the twelve SRAM clock pins has a clock gate on its access enable,
open in core reset and under ``scan_en``, in place of the clock buffer that
hung the pin on the tree. A macro sees a clock edge only in a cycle that
reads or writes it, and the function at every port and register is that of
release 1.0. The ECO added 24 cells, removed 12 and moved none, and added no
hold buffer. The shift-mode timing views are new.
