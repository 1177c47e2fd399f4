..
   ===========================================================================
   05_scan_order.rst : scan order by clock gate and hold margins
   ===========================================================================

==================================================
Run 08: Scan Order by Clock Gate and Hold Margins
==================================================

1 What was run
==============

Hold repair on the run 04 layout added 8,352 buffers, a tenth of the placed
cells. This run finds why, fixes the scan order and the hold margins at
commit 5e92659, and signs off the new layout. The RTL is the frozen RTL of
commit 67836a7. ``make final`` at 5e92659 took the synthesized netlist to a
filled GDS in 6 min 39 s on 8 threads. A second build, after the views
settings changed the flow's input stamp, gave the same final DEF bit for bit
(SHA-256 683043a8...).

Run 08 is ``signoff run signoff/dce.toml --record -j 8`` on that layout, in a
checkout of 5e92659 (79 minutes). The project's own checks ran on the same
layout. Each figure below names the run or script that made it.

2 Diagnosis
===========

``make hold-links`` times a routed layout at FF in shift mode, follows every
hold buffer to the pins it pads, and reports each scan link with the clock
gate and clock arrival of both flops. On the run 04 layout it gave:

::

   hold buffers   8352  on scan inputs 6954, flop data inputs 732, macro inputs 411, other pins 255
   scan links    19518
   links                    count  buffered  buffers
   same clock gate           7514        93       93
   between clock gates      12004      6047     6825
   capture minus launch clock arrival:
       -5 to    0 ps  links   7112  buffered   1866  buffers   1939
        0 to    5 ps  links  10532  buffered   3011  buffers   3304
        5 to   10 ps  links    829  buffered    735  buffers   1015

Five in six hold buffers padded a scan link, and nearly all of those links
joined flops under two different clock gates. The nominal clock arrivals of
a buffered link were within 5 ps of each other in most cases (mean +1.0 ps),
so skew alone does not explain them. The cause is the timer's 5% early and
late derate on the clock path. Two flops under one gate share their clock
path down to that gate, and the derate applies only to the leaf branch that
they do not share. Two flops under different gates share the tree only down
to the branch point of their gates, and at FF the derate on the 100 ps or so
below it takes about 10 ps from hold. A QN to SI link has no logic between
the flops, so that was enough to miss the 15 ps margin. The chains were
ordered by placement alone, 4 um columns walked in turn, so 12,004 of
19,518 links crossed from one gate to another.

3 Fix
=====

Scan order
   ``flow/scan_stitch.tcl`` keeps the eight bands of equal length and the
   lower-east, upper-west route through each band, but walks each band gate
   by gate. The gates are taken in the order of their mean x, and each
   gate's flops are walked nearest first from where the last gate ended, so
   that a chain passes to the next gate between neighbouring flops, where
   the clock tree branches late. The fabric flops still come first in
   their chains, with one lockup latch before the core flops. No further
   lockup latch was added: the clock tree is not built when the chains are
   stitched, so the arrival order at each gate change is unknown then, and
   the hold-link report shows the remaining cross-gate links padded by one
   buffer in most cases. The stitch counted 1,622 links between gates, 95
   to 267 a chain.

Hold margins
   The margins are derived from what sign-off saw on the run 04 layout.
   Sign-off must leave 6 ps at FF on top of the 8 ps hold uncertainty,
   since a block loses 4 to 6 ps when it is timed flat in the NPU top. The
   router's extraction read the worst FF hold at 13.1 ps after the ECO,
   where sign-off read 11.5 ps, so the ECO keeps 8 ps. Before the ECO the
   routed layout read 11.4 ps against the 15 ps kept up to routing, so
   estimated wires read up to 3.6 ps better than extracted ones, and the
   flow keeps 12 ps up to routing. The reasons stand beside each setting.

4 Results
=========

The hold-link report on the run 08 layout:

::

   hold buffers   2642  on scan inputs 749, flop data inputs 1040, macro inputs 549, other pins 304
   scan links    19524
   links                    count  buffered  buffers
   same clock gate          17939        78       78
   between clock gates       1585       560      636
   scan input hold slack: min 12.1 ps, median 24.0 ps

Hold buffers fell from 8,352 to 2,642, and those on scan inputs from 6,954
to 749. The buffers on flop data and macro inputs rose by 446 together. The
layout tool's hold repair pads endpoints that meet the margin only narrowly
up to a small share of the area, and in the ECO it added 775 buffers while
one endpoint missed 8 ps by 0.03 ps. Grouping the chains by gate also pulled
each gate's flops closer in placement. The tree then needed 854 buffers
instead of 1,166, with the clock slew at 35.2 ps instead of 24.5 ps (limit
60 ps).

Table 1 compares the two layouts. Sign-off figures are from run 06 (on the
run 04 layout) and run 08. Cells by class are from ``make cell-budget``,
power from ``make power-ratios`` (standard cells at SS from gate-level
activity) and insertion from ``make insertion-delay``.

.. table:: Table 1. Run 04 and run 08 layouts

   ===================================== ==================== ====================
   Figure                                Run 04 layout        Run 08 layout
   ===================================== ==================== ====================
   Hold buffers                          8,352                2,642
   Repair buffers and remapped logic     3,918                4,861
   Clock-tree buffers                    1,166                854
   Placed cells                          75,074               69,800
   Standard-cell area                    13,457 um2           12,777 um2
   Utilization of the core               56.7%                54.7%
   Setup slack, func SS / FF             +45.4 / +258.9 ps    +31.8 / +287.7 ps
   Hold slack, SS / FF                   +34.6 / +11.5 ps     +29.4 / +12.0 ps
   Clock skew, port skew                 38.8 ps, 24.5 ps     35.9 ps, 23.1 ps
   Core clock, registers at SS           225.0 to 263.0 ps    231.1 to 263.8 ps
   Core clock, macros at SS              172.8 to 251.1 ps    228.1 to 294.9 ps
   Fabric clock mean arrival at SS       146.4 ps             145.1 ps
   Leakage at SS, standard cells         0.541 mW             0.534 mW
   Full load, standard cells             26.795 mW            25.917 mW
   Idle and partial load                 7.7%, 71.0%          8.5%, 71.4%
   Power at full load, sign-off          81.7 mW              80.9 mW
   Wire length                           459,924 um           442,194 um
   ===================================== ==================== ====================

The layout's setup slack at SS fell from +45.4 to +31.8 ps. The worst path
is inside the fetch unit's halo multiplier (``halo_multiplicand[0]`` to
``halo_product[21]``), which holds no hold buffer and no scan link, and the
margin is that of placement, not of the change. The latest macro clock pin
at SS arrives 51.6 ps after the register mean. That lies inside the 350 ps
cap and was timed by sign-off, but the hang point's estimate missed it by
more than on run 04.

5 Sign-off
==========

Run 08 ended as follows:

::

   PASS  goals        2 of 2 items passed
   PASS  slack        (setup/func/SS 0.031804 ns, hold/func/FF 0.011984 ns)
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed, 3385 s
   PASS  rtl          7 of 7 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The die area goal of 36,500 um2 passed at 36,413 um2. The rtl check proved
all 120 outputs, 19,692 of 19,896 next states, every clock and reset and all
888 macro inputs, and found no difference in 64 random runs of 20,000
cycles for the rest. Static IR drop was 1.79% on VDD (11.3 mV) and 1.67% on
VSS. DRC and router violations were 0, and LVS passed 7 of 7 items. The
mutant run left the same three survivors as run 06, since the testbench of
commit 5e92659 does not yet hold the checks of Section 6.

6 Own checks
============

On the run 08 layout: the power ratios pass (idle 8.5%, partial 71.4%), the
insertion delay passes at every corner (Table 1, TT maximum 214.3 ps, FF
maximum 168.4 ps), the layout counts pass (SLVT 5.4% of 69,800 cells, 99.6%
of flops gated), the scan flush shifts all 8 chains of 2,475 flops without a
mismatch, and ``make eqcheck`` proved the placed netlist equal to the RTL. The hand-off views of this layout, written at commit d9f5b77, pass the
three hand-off checks: the LEF abstract matches the DEF, the stand-alone
constraints time every port within 0.49 ps of the committed ones, and every
port's slack through the Liberty views lies within 0.4 ps of the routed
netlist's at SS and FF.

7 Failed or unchecked
=====================

The power-ratio script was first run in the working checkout while the
testbench was being changed, and failed in the gate-level workload on a
check of that unfinished change. It was run again in the checkout of
5e92659, whose figures are given. Run 08 used the committed testbench of
5e92659, without the gating checks that followed it.
