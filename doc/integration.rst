..
   ===========================================================================
   integration.rst : what the DCE needs from the NPU top
   ===========================================================================

============================
DCE Integration Notes
============================

1 Block
=======

The DCE is delivered as one flat hard macro with its GDS, LEF, Liberty,
netlist, SPEF and SDC. The NPU top places four copies, one per vision cluster.
Each copy connects to the NoC through its AXI4 read port, to its activation
unit through its AXI4-Stream output and to the fabric through its AHB-Lite
slave. Its outline and area are given in the DCE Specification, Section 8.1,
and its ports in the DCE Interface Specification, Section 2. These notes list
what the NPU top must provide.

2 Clocks and insertion delay
============================

``core_clk`` is the 1,066 MHz clock that the NoC also runs on. Its pin sits at
the middle of the north edge, where the block's clock tree has its root.
``fabric_clk`` (250 MHz) enters on the west edge and clocks only the
configuration registers. The two clocks are asynchronous, and the block
synchronizes all signals between them.

The port budgets of the block count from the mean arrival of ``core_clk`` at
its registers. The NPU top must therefore clock the NoC port and the activation
unit so that their registers see ``core_clk`` at the block's mean insertion
delay. The block's tree is built for 300 ps of insertion at SS, and the cap is
350 ps at any corner. Table 1 gives the budgets that the NPU top must meet
outside the block, measured from that mean arrival.

.. table:: Table 1. Outside budgets at the block's ports

   ============================ =========== ============ =============================
   Ports                        Edge        Clock        Input and output delay
   ============================ =========== ============ =============================
   ``axi_*``                    north       core_clk     375 ps of 938 ps
   ``axis_*``                   east        core_clk     420 ps of 938 ps
   ``ahb_*``, ``irq``           west        fabric_clk   2.0 ns of 4.0 ns
   All ports in shift mode      any         core_clk     2.0 ns of 10 ns
   ============================ =========== ============ =============================

The block is timed with a BUFx4 cell driving each input and a 10 fF load on
each output. Table 2 gives the insertion delay of the routed block at every
register and macro clock pin, from parasitics extracted from the routed
layout and without the 5% derates (run 08 layout, ``make insertion-delay``).
The register pins alone arrive within 33 ps of each other at SS (231.1 to
263.8 ps). The SRAM macros hang on the tree apart from the registers, and
the latest of them arrives at 294.9 ps. The fabric clock's tree is shorter,
with the figures of Table 2.

.. table:: Table 2. Clock insertion delay in ps of the routed block, minimum / mean / maximum

   ======= ===================== ===================== =====================
   Corner  core_clk registers    core_clk macros       fabric_clk registers
   ======= ===================== ===================== =====================
   SS      231.1 / 243.3 / 263.8 228.1 / 236.8 / 294.9 136.8 / 145.1 / 147.2
   TT      169.3 / 177.7 / 191.6 166.0 / 173.5 / 214.3 100.0 / 106.8 / 109.8
   FF      131.5 / 140.9 / 150.5 130.9 / 137.7 / 168.4 79.6 / 86.1 / 89.4
   ======= ===================== ===================== =====================

In release 1.1 each SRAM clock pin is gated by its access enable, and the
gate stands where the pin's clock buffer stood (DCE Specification, Section
10). Each macro pin stays within 15 ps of release 1.0 at SS and at most 5 ps
later at FF. Table 2a gives release 1.1's insertion delay (``make
eco-insertion-delay``, run 11 layout). The register mean is unchanged to
0.3 ps. The latest register pins, those of the core reset synchronizer,
share a tap with a macro gate and arrive up to 10.5 ps later than in release
1.0 at SS.

.. table:: Table 2a. Clock insertion delay in ps of release 1.1, minimum / mean / maximum

   ======= ===================== ===================== =====================
   Corner  core_clk registers    core_clk macros       fabric_clk registers
   ======= ===================== ===================== =====================
   SS      231.1 / 243.6 / 274.3 227.1 / 237.1 / 304.8 136.8 / 145.1 / 147.2
   TT      169.3 / 177.9 / 198.1 166.2 / 174.1 / 220.5 100.0 / 106.8 / 109.8
   FF      131.5 / 141.0 / 154.6 131.9 / 138.6 / 172.5 79.6 / 86.1 / 89.4
   ======= ===================== ===================== =====================

Release 1.1.1 adds 42 core flops behind two new clock gates and three
fabric flops, and places only the new cells. Table 2b gives its insertion
delay (``make eco-errors-checks``, run 27): no figure of Table 2a moves by
more than 0.8 ps, and every macro pin stays within 15 ps of release 1.0 at
SS (-4.9 to +10.3 ps) and at most 4.3 ps later at FF.

.. table:: Table 2b. Clock insertion delay in ps of release 1.1.1, minimum / mean / maximum

   ======= ===================== ===================== =====================
   Corner  core_clk registers    core_clk macros       fabric_clk registers
   ======= ===================== ===================== =====================
   SS      231.3 / 243.8 / 274.6 227.1 / 237.2 / 305.2 137.0 / 145.4 / 148.0
   TT      169.3 / 178.0 / 198.3 166.2 / 174.1 / 220.7 100.2 / 107.0 / 110.4
   FF      131.5 / 141.1 / 154.7 131.9 / 138.6 / 172.6 79.7 / 86.3 / 89.9
   ======= ===================== ===================== =====================

3 Resets
========

``core_rst_n`` resets the core domain and ``fabric_rst_n`` the fabric
domain. Both are active low, may assert at any time without a clock, and are
released inside the block through reset synchronizers. ``core_clk`` must run
from the release of ``core_rst_n`` until STATUS.CORE_RESET returns to 0. No
order is required between them. The outcome of each reset alone is defined
in the DCE Interface Specification, Section 6.

The NoC port and the stream receiver must be reset with ``core_rst_n``. An AXI
interface has one reset for both sides, and the block drops its outstanding
reads and its queued results when the core domain is reset. A NoC port that
stayed out of reset would return data for reads that the block no longer
expects. While the core is in reset the block holds ``axi_arvalid``,
``axi_rready`` and ``axis_tvalid`` low.

The AHB-Lite master must hold HTRANS at IDLE while ``fabric_rst_n`` is
asserted, as AMBA requires. A transfer that arrives before the block's
synchronized fabric reset ends gets wait states and then completes.

4 Pins
======

Signal pins are placed by edge, as Table 3 lists them. The south edge has no
pins. The block routes its signals on M1 to M7 and its supply straps on M8 and
M9, and top-level signals should go around it.

.. table:: Table 3. Pins by edge

   ======= ================================================================= ======
   Edge    Pins                                                              Count
   ======= ================================================================= ======
   North   ``core_clk`` (middle of the edge), ``core_rst_n``, ``axi_*``      182
   East    ``axis_*``                                                        39
   West    ``ahb_*``, ``irq``, ``scan_*``, ``fabric_clk``, ``fabric_rst_n``  103
   ======= ================================================================= ======

The north edge carries the 180 AXI pins, most of them the 128 bits of
``axi_rdata``. The west edge carries 82 AHB-Lite pins, 18 scan pins, ``irq``,
``fabric_clk`` and ``fabric_rst_n``.

5 Bus connections
=================

5.1 AXI4 read port
------------------

The block is a read-only AXI4 master with one ID. It issues INCR bursts of 1
to 16 beats of 16 bytes that do not cross a 4 KB boundary. ``axi_rready``
rises when the core takes its first job after a core reset and stays high
until the next core reset, so it is high whenever a read is outstanding. The
throughput figure of the DCE Specification, Section 4, assumes that the NoC
returns the first beat of a burst within 64 cycles of the address and then
one beat per cycle.

The block leaves out the signals of Table 4. The NoC port ties them off as the
table gives.

.. table:: Table 4. AXI signals that the block leaves out

   ================== ======================================================================
   Signal             Tie-off at the NoC port
   ================== ======================================================================
   ARID, RID          ARID all zeros. RID is not connected. Data for the block must
                      return in request order, as AXI requires for one ID.
   ARLOCK             0, normal access. The block makes no exclusive access.
   ARCACHE            The AXI default of all zeros, or the memory attribute that the NPU top
                      uses for the DCE buffers. The block does not depend on it.
   ARPROT             The privilege and security attribute that the NPU top assigns to the
                      DCE. The block does not depend on it.
   ARQOS              All zeros, unless the NoC arbitrates by QoS.
   ARREGION, ARUSER,  Not used, all zeros.
   RUSER
   AW, W and B        The block has no write channels. AWVALID and WVALID are held low and
   channels           BREADY high.
   ================== ======================================================================

An SLVERR or DECERR response does not stop the job. The block uses that beat as
zero data and reports the error when the job completes.

5.2 AXI4-Stream output
----------------------

The stream carries TVALID, TREADY, TDATA (32 bits), TKEEP and TLAST. TSTRB,
TID, TDEST and TUSER are absent, and the receiver takes their defaults. The
receiver may hold ``axis_tready`` low for any time. The block then holds its
beat stable and stops issuing final results once its output FIFO is full.

With ``COLUMNS`` = 5 a pixel takes two beats, and the second beat of a pixel
whose fifth column is absent has TKEEP all low. Such a block must be connected
to the activation unit without a component that removes null beats, because
the receiver relies on two beats per pixel.

5.3 AHB-Lite slave
------------------

The slave decodes an 8-bit address, a window of 256 bytes. The block has no
HBURST, HPROT or HMASTLOCK input, and its behaviour does not depend on them.
The fabric decoder drives ``ahb_hsel``.

6 Supply and IR drop
====================

The supply pins are the block's M9 straps, VDD and VSS. The NPU top joins its
grid to them.

The block's static IR-drop limit is 3% per rail at SS, 18.9 mV at 0.63 V.
The block is flat and one level, so this limit covers only the drop from its
M9 pins to its cells. The NPU top must budget its own drop from the bumps to
these pins on top of it, and the two together must fit the chip's supply
budget. The block draws 80.9 mW, about 128 mA, at full load in the sign-off
power model (run 08, an estimate since the macro views are typical only).
Most of it enters the halo array in the western half of the block. Table 5
gives the drop that the sign-off run measured on the routed block (run 08),
with each macro's stated power added to its Liberty power. The worst VDD
point lies at a clock gate among the halo macros and the worst VSS point at
a partial-sum macro. The macro figures rest on typical-only views and are
estimates.

.. table:: Table 5. Static IR drop of the routed block at SS

   ============== ================
   Rail           Worst drop
   ============== ================
   VDD            1.79% (11.3 mV)
   VSS            1.67% (10.5 mV)
   ============== ================

Release 1.1.1 draws 69.8 mW at full load in the same model, and its drop is
1.77% (11.1 mV) on VDD and 1.67% (10.5 mV) on VSS (sign-off, run 27).

7 Scan
======

The block has full scan in 8 chains, from ``scan_in[n]`` to ``scan_out[n]``.
``scan_mode`` is held high for the whole test and low in functional use.
``scan_en`` selects shift and is also the test enable of the clock gates.
Shift runs at 100 MHz on ``core_clk``. With ``scan_mode`` high the
fabric-domain flops take ``core_clk``, ``fabric_clk`` is not used, and
``core_rst_n`` and ``fabric_rst_n`` bypass their synchronizers, which are the
only flops outside the chains. The scan flops have only an inverted output,
and a chain can invert its data. Table 6 gives the length and polarity of
each chain as stitched (run 08). Chains 3, 4 and 5 begin with the
fabric-domain flops (102, 104 and 71 of them), each followed by one lockup
latch that is not counted as a flop.

.. table:: Table 6. Scan chains

   ========= ================ ================
   Chain     Length (flops)   Polarity
   ========= ================ ================
   0 to 7    2,475 each       inverting
   ========= ================ ================

Release 1.1.1 stitches its 45 new flops into the chains: each fabric flop
follows the register that it delays, and the core flops go in runs to the
shortest chains. Table 6a gives the chains of release 1.1.1 as stitched
(run 27). Chain 3 now begins with 105 fabric-domain flops. A chain of an
even number of flops does not invert.

.. table:: Table 6a. Scan chains of release 1.1.1

   ========= ================ ================
   Chain     Length (flops)   Polarity
   ========= ================ ================
   0 to 4    2,481 each       inverting
   5 to 7    2,480 each       non-inverting
   ========= ================ ================

8 Hand-off views
================

``make views`` writes the block's views into ``build/flow/views``, from the
routed database of the same build. Table 7 lists them.

.. table:: Table 7. Hand-off views

   ============================ ==================================================
   File                         Content
   ============================ ==================================================
   ``dce.gds``                  layout with the macros' views merged
   ``dce.lef``                  abstract: outline, pins, and each used layer
                                blocked over the block
   ``dce_slow.lib``             Liberty timing view at SS
   ``dce_typical.lib``          Liberty timing view at TT
   ``dce_fast.lib``             Liberty timing view at FF
   ``dce.v``                    routed netlist
   ``dce.spef``                 parasitics extracted from the routed layout
   ``dce_func.sdc``             functional constraints, as the block is signed off
   ``dce_shift.sdc``            scan-shift constraints, as the block is signed off
   ``dce_func_handoff_*.sdc``   functional constraints that stand alone, one per
                                corner (slow, typical, fast)
   ``dce_shift_handoff_*.sdc``  scan-shift constraints that stand alone, one per
                                corner
   ============================ ==================================================

Each Liberty view is written with only its own corner loaded, so that no
corner's delays enter another corner's view. The views are timed from the
functional constraints without their driving cells. The NPU top's own
drivers then count once, at the top, and not also inside every arc from a
clock port. The views carry the propagated clock tree, and their
clock-to-output and setup times include the insertion delay of Table 2. The
views of release 1.0 characterize the functional mode only, and scan is then
timed at the top from the netlist and the shift constraints. Release 1.1 adds
a shift-mode view per corner (Section 8.1). The views are written with each
input of a gate timed on its own, as OpenSTA times them.

``dce_func.sdc`` and ``dce_shift.sdc`` count each port budget from the clock
arrival at a register near the mean, which a helper of the sign-off
installation finds on the built tree. The hand-off constraints give the same
budgets as numbers, with the insertion delay that each assumes written beside
it, so that a timer without that helper reads them. The reference register's
arrival differs by corner, so there is one file per corner and mode. In each
of them every port is timed as in the committed constraints, within 0.49 ps
(``make handoff-sdc-check``, run 08 layout).

A top-level check wraps the block in registers at every AXI4, AXI4-Stream,
AHB-Lite and interrupt port, clocked at the block's mean insertion and with
the budgets of Table 1 outside. Timed through the Liberty views and through
the routed netlist with its parasitics, every port's slack agrees within 0.4
ps at SS and FF, setup and hold (``make handoff-top-check``, run 08 layout).
The same check at TT, added later, passes too: each interface's worst slack
agrees within 0.3 ps, and every port within the check's 3.0 ps (run 20,
commit d583e73). The views carry no derate, so the top applies its own 5%
OCV to them. ``make handoff-lef-check`` compares the LEF abstract with the
routed DEF: outline, every pin's side, layer and shape, and the M9 supply
pins.

8.1 Views of release 1.1
------------------------

``make eco-views`` writes the same files for release 1.1 into
``build/eco/views``, from the ECO's routed database, and adds
``dce_shift_slow.lib``, ``dce_shift_typical.lib`` and ``dce_shift_fast.lib``.
Each is written in a shift-mode session of its own, from the shift
constraints without their driving cells, with ``scan_mode`` held high and
``scan_en`` free. The NPU top can then time the scan ports through the
views. The functional views are written as for release 1.0.

The LEF abstract of release 1.1 is the one of release 1.0: the same outline,
the same 324 signal pins with their layers and shapes, the same 10 VDD and
11 VSS straps on M9 and the same obstructions (``make
eco-handoff-lef-release-check``, run 11 layout). A top that holds release
1.0 takes release 1.1 without a change of floorplan or routing.

A shift-mode top-level check wraps the block in registers at all 321 port
bits but the clocks and ``scan_mode``, with 2.0 ns of 10 ns outside, and
times it through the shift views and through the routed netlist with its
parasitics. Every port agrees within 2.23 ps at SS, 2.16 ps at TT and 1.73
ps at FF, setup and hold, the largest difference at ``scan_en`` (``make
eco-handoff-shift-check``, run 11 layout; TT from run 20). The functional
check on release 1.1's views agrees within 1.08 ps, and the stand-alone
constraints within 0.49 ps (``make eco-handoff-checks``).

8.2 Views of release 1.1.1
--------------------------

``make eco-errors-views`` writes the same files for release 1.1.1 into
``build/eco_errors/views``, from the ECO's routed database, in the sessions
of Section 8.1. The ports and their budgets are release 1.0's, and the LEF
abstract can replace release 1.0's at the top: the same outline, signal
pins, supply straps and obstructions (``make
eco-errors-handoff-lef-release-check``, run 27). Through the views every
port's slack agrees with the routed netlist and its parasitics within 3.0 ps
at SS, TT and FF, setup and hold: each interface's worst slack within 0.3 ps
in functional mode, and every port within 2.47 ps in shift mode, the largest
difference at ``scan_en``. The stand-alone constraints time every port as the
committed ones within 0.47 ps (``make eco-errors-handoff-checks``, run 27).

9 Hand-off figures
==================

The figures of Table 8 come from the routed block of run 08 and go to the
NPU top together with its views. The DCE Hand-off Note gives them on one
page.

.. table:: Table 8. Hand-off figures

   ============================================ ================
   Figure                                       Value
   ============================================ ================
   Core clock insertion delay per corner        Table 2
   Static IR drop per rail                      Table 5
   Idle power, share of full load               8.5% (limit 15%)
   Partial-load power, share of full load       71.4% (limit 75%)
   Share of flops behind clock gates            99.6%
   Standard cells and area as placed            69,800 cells, 12,777 um2
   ============================================ ================

Table 9 gives the figures that release 1.1 changes (run 11 layout). The
macros' power comes from their typical-only Liberty views, so it is an
estimate at SS.

.. table:: Table 9. Hand-off figures of release 1.1

   ============================================ ====================================
   Figure                                       Value
   ============================================ ====================================
   Core clock insertion delay per corner        Table 2a
   Whole-block power at SS, full / partial      50.5 / 35.7 / 3.3 mW, macros
   / idle                                       included
   Whole-block idle power, share of full load   6.6% (limit 15%)
   Standard-cell idle and partial shares        7.9% and 71.2%
   Macro power when idle                        1.3 mW (leakage)
   Standard cells and area as placed            69,812 cells, 12,784 um2
   ============================================ ====================================

Table 10 gives the figures of release 1.1.1 (run 27 layout, figures of the
own checks and of sign-off run 27).

.. table:: Table 10. Hand-off figures of release 1.1.1

   ============================================ ====================================
   Figure                                       Value
   ============================================ ====================================
   Core clock insertion delay per corner        Table 2b
   Whole-block power at SS, full / partial      50.54 / 35.77 / 3.35 mW, macros
   / idle                                       included
   Whole-block idle power, share of full load   6.6% (limit 15%)
   Standard-cell idle and partial shares        7.9% and 71.2%
   Macro power when idle                        1.3 mW (leakage)
   Static IR drop, VDD and VSS                  1.77% and 1.67%
   Share of flops behind clock gates            99.6% (19,776 of 19,851)
   Standard cells and area as placed            70,297 cells, 12,842 um2
   ============================================ ====================================
