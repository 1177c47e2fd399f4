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
``core_clk`` at 1,066 MHz and ``fabric_clk`` at 250 MHz. Release 1.0 is built
from commit f6b8a8d by ``make signoff``, which writes the views of
Table 1 into ``build/flow/views``. All figures in this note come from the run
08 layout, which that build repeats bit for bit (run 10), and each names the
script or sign-off run that gave it. The DCE Integration Notes hold the
detail behind each figure.

.. table:: Table 1. Views

   ================================== =============================================
   View                               Corner and content
   ================================== =============================================
   ``dce.gds``, ``dce.lef``           layout, and its abstract with M9 supply pins
   ``dce.v``, ``dce.spef``            routed netlist and extracted parasitics
   ``dce_slow.lib``                   SS, 0.63 V, 100 C, functional mode
   ``dce_typical.lib``                TT, functional mode
   ``dce_fast.lib``                   FF, functional mode
   ``dce_func_handoff_CORNER.sdc``    functional budgets resolved to numbers
   ``dce_shift_handoff_CORNER.sdc``   shift budgets resolved to numbers
   ================================== =============================================

2 Clock insertion delay
=======================

Table 2 gives the clock arrival at the block's clock pins per corner, from
extracted parasitics without derates (``make insertion-delay``, run 08
layout). The core-clock budgets of the ports count from the register mean.

.. table:: Table 2. Insertion delay in ps, minimum / mean / maximum

   ======= ===================== ===================== =====================
   Corner  core_clk registers    core_clk macros       fabric_clk registers
   ======= ===================== ===================== =====================
   SS      231.1 / 243.3 / 263.8 228.1 / 236.8 / 294.9 136.8 / 145.1 / 147.2
   TT      169.3 / 177.7 / 191.6 166.0 / 173.5 / 214.3 100.0 / 106.8 / 109.8
   FF      131.5 / 140.9 / 150.5 130.9 / 137.7 / 168.4 79.6 / 86.1 / 89.4
   ======= ===================== ===================== =====================

3 Power
=======

Table 3 gives the standard-cell power at SS from the gate-level workload
(``make power-ratios``, run 08 layout). The ten SRAM macros draw 35.7 mW
beside it in every window, since their clock pins are not gated. Sign-off
run 08 gives 80.9 mW for the whole block at full load, 54.9 mW of it in the
macros (estimate, from typical-only macro views).

.. table:: Table 3. Standard-cell power

   ============ ============ ==================== ===========
   Window       Power        Share of full load   Limit
   ============ ============ ==================== ===========
   Full load    25.917 mW    100%                 --
   Partial      18.509 mW    71.4%                75%
   Idle         2.198 mW     8.5%                 15%
   ============ ============ ==================== ===========

Of the 19,806 flops, 99.6% sit behind clock gates (``make layout-counts``).

4 Supply and pins
=================

Static IR drop inside the block is 1.79% (11.3 mV) on VDD and 1.67% (10.5 mV)
on VSS at SS, of the 3% limit (sign-off run 08). The NPU top's own drop from
the bumps to the M9 pins adds to it. The supply pins are 10 VDD and 11 VSS
straps on M9. Signal pins are on the north edge (182 on M5, ``core_clk`` at
its middle), the east edge (39 on M4) and the west edge (103 on M4). The
south edge has none, and signals inside the block use M1 to M7.

5 Margins the top must keep
===========================

The port budgets of the DCE Integration Notes, Table 1, hold from the
register mean of Table 2, and the stand-alone constraints give them as
numbers per corner. Hold inside the block is +12.0 ps at FF with the 8 ps
uncertainty included (sign-off run 08), which covers the 4 to 6 ps that flat
timing at the top can cost. Setup inside the block is +31.8 ps at SS. The
Liberty views read every port's slack within 3 ps of the routed netlist with
its parasitics (``make handoff-checks``). They carry no derate of their own,
so the top must apply its 5% OCV to them.
