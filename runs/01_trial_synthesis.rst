..
   ===========================================================================
   01_trial_synthesis.rst : first full-size synthesis and placement
   ===========================================================================

===========================================
Run 01: Trial Synthesis and First Placement
===========================================

1 What was run
==============

The full design (every unit and all ten macros) was synthesized at the SS
corner at 938 ps for ``COLUMNS`` = 3, 4 and 5, and the ``COLUMNS`` = 4 netlist
was taken through floorplan, global placement and detailed placement with
``make place``. Timing is the flow's own report at SS (setup) and FF (hold)
with ideal clocks and placement parasitics. RTL at commit 0f84ee8, flow and
constraints at commit 4ae70f7.

2 Column count
==============

Table 1 gives the synthesized size for each column count.

.. table:: Table 1. Synthesized size by column count

   ======= ======== ================== ===============================
   COLUMNS Cells    Area (um2)         Note
   ======= ======== ================== ===============================
   3       55,428   15,506             trial only
   4       61,903   16,564             signed-off configuration
   5       67,373   17,521             trial only
   ======= ======== ================== ===============================

Cells include the ten macros, and area includes their 5,962 um2 of Liberty
area. Three columns come nearest the planned 48,000 cells, but four were kept.
The partial-load target is defined as two of four columns active, and with
three columns a two-column final group leaves two thirds of the column logic
running, which moves the partial-load ratio further above its 75% bound (the
DCE Specification, Section 7, puts the four-column estimate at 77%). Four
columns also keep the planned throughput per pass. All three counts lie well
inside the limit of 1.5 times the 96,000 cells that the sign-off limits allow.

The count lies above the plan's estimate mainly because of the fetch unit,
which holds about 8,000 flops: the 48-beat sampler-offset FIFO (twice the
plan's 24 beats, sized from the one-pass case) and the 48-entry tag FIFO.

3 First placement and its fault
===============================

The first placement of the netlist missed timing by 1,340 ps. Every failing
path started at a fabric-domain flop clocked by ``core_clk``:

::

   Startpoint u_fabric_reset_sync.stage_last (rising edge of core_clk)
   Endpoint   ahb_hrdata[19]
              -1985.0   slack (violated)      (synthesis estimate)

Synthesis had built the scan clock multiplexer and the reset bypass as an
OA222 with a consensus term. With ``scan_mode`` held at 0 the term still let
``core_clk`` reach the 289 fabric flops, so AHB paths were timed at 938 ps.
The multiplexer and the bypass are now named kit cells (an inverter and an
AO22 each), and the functional constraints cut their test-mode arcs by name.

.. table:: Table 2. Placement before and after the fix (SS setup, FF hold, ideal clocks)

   ============================ =============== ===============
   Figure                       Before          After
   ============================ =============== ===============
   Setup WNS (ps)               -1,340.5        0.0 (worst +21.9)
   Setup TNS (ps)               -647,173        0
   Hold WNS before the tree     -9.0            -15.6
   Utilization after placement  54.0%           54.0%
   ============================ =============== ===============

3.1 Worst path after the fix
----------------------------

The worst setup path is the requantizer's product stage, a carry-save
multiply of the 24-bit sum by the 16-bit scale that ends in a chain of full
adders and majority cells:

::

   Startpoint u_requant.g_column[0].partial_carry[0]   (SDFHx1_ASAP7_75t_SL)
   Endpoint   u_requant.g_column[0].product[38]        (SDFHx1_ASAP7_75t_L)
     850.50   data arrival time
     872.37   data required time
      21.87   slack (MET)
   core_clk period_min = 916.13 fmax = 1091.55

The next paths are the sampler's x interpolation and the fetch unit's row
address arithmetic. All are logic depth of one-cycle arithmetic rather than
wire, and placement met the target of -47 ps with 22 ps to spare. The hold
miss of -15.6 ps sits at the halo macro data pins before the clock tree and
is repaired with the tree.

4 Placed figures
================

Table 3 gives the placed design.

.. table:: Table 3. Placed design at commit 109e8ac

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   Standard cells as placed       66,946 (5,107 taps and 10 macros besides)
   Flops                          19,806, of which 93.1% behind clock gates
   SLVT share                     8.0% (LVT 16.3%, RVT 75.6%)
   Die and core                   232.524 x 156.6 um, 228.204 x 152.28 um
   Utilization                    52.6% at the floorplan, 54.0% placed
   Setup WNS and TNS at SS        0 ps and 0 ps (worst slack +21.9 ps)
   ============================== ==========================================

The SLVT share and the gated-flop share come from
``checks/layout_counts.py`` on the placed DEF, the utilization at the
floorplan from ``flow/check_floorplan.py``.

5 Not run
=========

Scan stitching, the clock tree, routing and every sign-off check that needs
a routed layout were not run here.
