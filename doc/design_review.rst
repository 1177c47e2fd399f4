..
   ===========================================================================
   design_review.rst : review findings, architecture changes and their tests
   ===========================================================================

===================
DCE Design Review
===================

1 Findings
==========

The architecture was reviewed before design work by working concrete cases
through it, and a second review worked further cases through it after the
first fixes. Each row of Table 1 gives a failing case, its severity, the fix now
in the DCE Specification or the DCE Interface Specification, and the testbench
run or script that covers it. Rows R1 to R12 come from the first review. Rows
A1 to A8 are the later architecture changes, of which A2 to A7 answer the
cases of the second review.

The testbench runs are named by their ``test`` argument. The partial-sum macro
model checks the 13-cycle bound from halo read to partial-sum write and the
16-slot revisit in each run. A cell marked planned names a run or script that
has not been run yet. Rows B1 to B7 come from a review of the changes A1 to
A8 made apart from the work that wrote them, rows C1 and C2 are changes made
while the RTL was written, and row C3 is a change that the first routed layout
called for. Rows D1 to D8 come from a reading of the signed-off records and
scripts after RTL freeze (runs 04 to 07), and none of them changes the RTL.

.. list-table:: Table 1. Findings, changes and coverage
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sample coordinates overflow 16 bits. Pixel 200 with zero offset gives
       200.0, which wraps to -56.0 with 8 fraction bits, so maps wider than
       128 pixels read wrong samples.
     - High
     - Coordinates carry 13 signed integer bits and 8 fraction bits. The box
       unit compares the integer part in 16 bits (DCE Specification,
       Section 3.1).
     - ``test=extremes``
   * - R2
     - Weights and offsets starve behind in-order bulk reads. With one pass per
       tile and 64 cycles of latency, the next weights return behind a 144-beat
       halo fill and issue stalls 27 to 100 cycles per pass.
     - High
     - Weight store of nine taps, sampler-offset FIFO, weights and offsets
       requested ahead of bulk reads, and a cap on outstanding bulk beats.
       A2 revises the sizes.
     - ``test=workload`` at 64 cycles of in-order latency, ``pass_cycles``
       (576)
   * - R3
     - First and last channel-group rules are not tied to a tap. With 8 input
       channels each pass is first and last, all nine taps read zero, and the
       requantizer gets 576 results per pass instead of 64.
     - Medium
     - Zero replaces the stored sum only at tap 0 of channel group 0. Only
       tap 8 of the last channel group feeds the requantizer and takes stream
       credit.
     - ``test=channels32`` (distinct weights in all taps), ``test=onepass``
   * - R4
     - One box result serves two tiles. The next tile's box is decided while
       the current tile still issues with its window origin.
     - Medium
     - The sequencer keeps the current tile's result, and the box unit holds
       the next tile's result until the sequencer takes it.
     - ``test=quadrant`` (windows that shift from tile to tile),
       ``test=workload``
   * - R5
     - Fills and single reads leave the map at its border. Tile 0 with zero
       offsets has the window origin (-1, -1) and reads 128 bytes before the
       map.
     - Medium
     - Fills and single reads are clipped to the image. A sample with all four
       neighbours outside the image reads zero and is left out of the box.
     - ``test=border``, and in all runs a memory model that fails on any read
       outside the job's regions
   * - R6
     - Gated flops miss their synchronous reset. Clock-gate enables register 0
       at the first reset edge, and gated valid and status flops keep their
       power-up values.
     - High
     - Clock gates are held open while their domain's reset is asserted.
     - ``test=fabric_reset``, ``test=registers``, and the four-state
       power-on check (``make xcheck``)
   * - R7
     - The fabric side sees a core reset late or not at all. A start written
       4 ns after ``core_rst_n`` falls is accepted, and a two-flop synchronizer
       can miss a reset pulse of 1.5 ns.
     - High
     - ``core_rst_n`` enters the fabric domain through a reset synchronizer,
       which withdraws a pending start, marks jobs aborted and refuses starts.
       The start crosses as a four-phase level handshake.
     - ``test=core_reset`` with pulses of 1 ns and 200 ns at several phases of
       ``fabric_clk`` (run ``test=reset_pulses``)
   * - R8
     - A box 32 pixels wide corrupts the window. With origin x = 5, pixel 37
       (wx = 32) overwrites pixel 5.
     - Medium
     - Each halo macro has a separate write enable, and the edge beats of a row
       write only pixels inside the window.
     - ``test=box32`` (32 x 32 at odd and even origins, and 33 wide)
   * - R9
     - An AHB transfer in the first cycle after a fabric reset is lost. Its
       address phase is not captured, and ``ahb_hreadyout`` completes it with
       OKAY.
     - Medium
     - The address phase is captured by flops that run through reset, and the
       transfer gets wait states until the synchronized reset ends.
     - ``test=fabric_reset``, ``test=registers``
   * - R10
     - Partial load misses 75% with a four-weight sampler, estimated at 79%.
     - High
     - Separable interpolation, all logic of a column gated with it, and a
       power budget by unit. The budget still estimates 77% (DCE
       Specification, Section 7.3), and the first synthesized netlist
       decides.
     - Power-ratio script on the routed netlist with gate-level activity
       (partial load 71.6% of full load, run 02)
   * - R11
     - The IR-drop limit is shared between hierarchy levels, and sign-off adds
       the stated macro power to the clock energy in the macro Liberty.
     - Medium
     - No change. The block is flat and one level, and the 3% is its own. The
       stated macro powers are kept, which makes the IR figure conservative.
       The DCE Integration Notes state the block's drop.
     - Sign-off ir at SS (1.77% worst rail, run 02)
   * - R12
     - The pipeline table left out the macro read edge. Addresses registered at
       edge 0 made the count one edge short.
     - Medium
     - The table is counted from the macro's sampling edge and leaves three
       edges of margin.
     - Partial-sum macro model, 13-cycle check in all runs
   * - A1
     - Change. In normal mode the issue order, the sampler-offset stream and
       the use of the weights depended on the box decision.
     - None
     - The quadrant loop lies outside the tap loop in both modes. Pixels are
       revisited every 16 slots, and the weight-store refill window shrinks to
       about 150 cycles (DCE Specification, Section 4.5).
     - ``test=quadrant``, ``test=workload``, revisit check in all runs
   * - A2
     - A 24-beat offset FIFO and a 32-beat bulk cap cannot sustain 576 cycles
       with one pass per tile. The box read followed by the halo fill takes
       longer than the pass.
     - High
     - Bulk cap of 64 beats and sampler-offset FIFO of 48 beats, sized from
       the one-pass case (DCE Specification, Sections 4.3 and 4.4).
       ``pass_cycles`` is measured on a one-pass layer.
     - ``test=workload`` (576 cycles a pass on a one-pass layer),
       ``test=onepass``
   * - A3
     - After a fabric reset, the completion of a job started before the reset
       can be credited to a job started after it.
     - High
     - RECOVERING. Completions are discarded and START is refused until the
       core has no accepted job and no start in flight (DCE Interface
       Specification, Section 6.2).
     - ``test=fabric_reset``
   * - A4
     - A fabric reset clears the configuration words while the core still sees
       the start request, and the job starts with reset values.
     - High
     - The words that cross are held in registers loaded only while request and
       synchronized acknowledge are low, and not cleared by reset.
     - ``test=fabric_reset``
   * - A5
     - The core reset reaches running fabric logic unsynchronized, and the
       abort of a job can be lost.
     - High
     - A reset synchronizer and then ``dce_sync`` come before the fabric flops
       use the core reset. After its reset the core accepts a start only once
       it has seen the request low.
     - ``test=core_reset``, ``test=reset_pulses``
   * - A6
     - Hold on the domain crossings during scan capture is checked in no mode.
     - Medium
     - The shift-mode constraints fix only ``scan_mode`` and leave ``scan_en``
       free. The paths between the domains are then timed on ``core_clk``, and
       hold is repaired there.
     - Sign-off timing in shift mode at SS, TT and FF (hold +12.6 ps at FF,
       run 02)
   * - A7
     - With five columns a pixel does not fit one stream beat, and no format is
       defined.
     - Medium
     - Beat formats for 3, 4 and 5 columns (DCE Interface Specification,
       Table 10), credits per beat, and a stream FIFO sized for the tap-8
       burst.
     - ``test=onepass`` (absent column, ``COLUMNS`` = 4). Runs built with
       ``COLUMNS`` = 3 and 5 are planned.
   * - A8
     - The outcome of an AXI error response is not defined, and a job can end
       with wrong data and no indication.
     - Medium
     - The data of an error beat is used as zero, and the job completes with
       ``EVENTS.ERROR`` set.
     - ``test=errors``
   * - B1
     - After a fabric reset, synchronizer flops that return to their idle
       values let RECOVERING clear before the core's status has crossed, and
       the stale completion count is then decoded as new completions.
     - High
     - The synchronizer flops have no reset, so the core's status keeps
       crossing during a fabric reset. RECOVERING clears only after the
       request, the acknowledge and the core's busy level have been seen low,
       and completions during RECOVERING only move the count already seen.
     - ``test=fabric_reset`` (jobs completing during the reset),
       ``test=core_reset`` (both resets, released in either order)
   * - B2
     - A 1 ns core reset just after the start request rises lets the core arm
       on a request synchronizer that reset to low, so it accepts a start that
       the fabric side reports as abandoned.
     - High
     - The core arms only on a sampled low of the request, and its request
       synchronizer has no reset.
     - ``test=reset_pulses`` (1 ns pulses at ten phases around a START)
   * - B3
     - The requantization parameters are released with weight-store entry 8
       while final samples of quadrant 3 can still wait at issue behind stream
       back-pressure, and the next pass's parameters overwrite them.
     - High
     - The parameters are copied into per-column registers at every shadow
       load of tap 8, and the next such load comes at least 128 slots later.
     - ``test=workload`` (job 2 with the receiver stalled from quadrant 3)
   * - B4
     - A core reset clears the Gray completion count, which changes two bits
       at once and can reach the fabric side before CORE_RESET, so a
       completion is counted and ABORTED is lost.
     - Medium
     - The counts pass one register more than CORE_RESET, and CORE_RESET takes
       priority over a count change (DCE Interface Specification, Table 8).
     - ``test=core_reset`` (completions meeting a core reset, eight rounds)
   * - B5
     - An error response on a sampler-offset read in a normal-mode tile gives
       a sample outside the window, whose bank address wraps inside the halo.
     - Medium
     - The window check applies in both modes, and such a sample is a single
       read (DCE Specification, Section 2.3).
     - ``test=errors`` with the ``offset_errors`` case
   * - B6
     - Several meetings of requests had no stated outcome: a START just after
       a core reset asserts, a START at JOBS = 2 in the cycle of a completion,
       a completion meeting CORE_RESET, and an error response between jobs.
     - Medium
     - Outcomes added to the DCE Interface Specification, Table 8. The reads
       of a job start only after the previous job has completed.
     - ``test=registers``, ``test=core_reset``, and a read-order monitor in
       all runs
   * - B7
     - With five columns a pixel whose fifth column is absent sends a second
       beat with TKEEP all low, which an interconnect may remove.
     - Low
     - No change to the format. The DCE Integration Notes require a direct
       connection for such a block.
     - None; the block is built with four columns
   * - C1
     - Change. Pass-wide lane and column enables would freeze or corrupt the
       samples of the previous pass still in the pipeline at a pass boundary.
     - None
     - The enables travel with each sample, and each pipeline stage gates its
       own registers from the enables of the sample it holds.
     - ``test=workload`` (two-column final group), ``test=onepass``
   * - C2
     - Change. The requantizer needs four stages after the partial-sum add.
     - None
     - The requantizer runs from edge 10 to 13 and the stream FIFO is written
       at edge 14. The 32-pixel FIFO still covers the tap-8 burst.
     - ``test=workload`` (576 cycles a pass with the receiver always ready)
   * - C3
     - Change. On the first routed layout idle drew 18.1% of full load, over
       the 15% limit (run 02): 1,311 flops were clocked with an empty queue,
       1,082 of them in the fetch unit (address, pointer and response
       registers, most with load enables that synthesis left as
       multiplexers).
     - Medium
     - Each datapath unit has a unit clock gate, enabled by ``core_busy`` and
       held open in the core reset, for the registers that no finer gate
       covers (DCE Specification, Section 7.1).
     - Every testbench run starts its first job with the unit gates closed,
       and ``test=core_reset``, ``test=fabric_reset`` and ``test=errors``
       start later jobs so too; idle window of the power-ratio script
   * - D1
     - Hold repair added 8,352 buffers to the run 04 layout, 6,954 of them on
       scan inputs. Scan chains were ordered by placement alone, so 12,004 of
       19,518 links joined flops under different clock gates, and the timer's
       5% early and late derates on the clock branches that two gates do not
       share made half of those links miss hold at FF, with nominal arrivals
       within 5 ps of each other.
     - Medium
     - Chains keep each clock gate's flops together within a band and pass
       to the next gate between neighbours (DCE Specification, Section 6.3).
     - Run 08: 1,585 links between gates, 749 hold buffers on scan inputs,
       2,642 in all; hold-link report of ``make hold-links``
   * - D2
     - The hold margins (15 ps before routing, 6 ps in the routed ECO) were
       set by estimate, and sign-off found 11.5 ps at FF where 6 ps is
       needed for flat timing in the NPU top.
     - Low
     - Margins derived from run 04's differences against sign-off: 12 ps
       before routing and 8 ps in the ECO (flow settings).
     - Run 08 sign-off hold at FF
   * - D3
     - The planned size of about 48,000 placed cells (Table 12 at 49,600)
       missed the netlist by 23% in cells and the layout by more, so the
       floorplan's 53% start rested on an estimate.
     - Low
     - The DCE Specification, Section 8.1, gives the measured netlist by unit
       beside the estimate and the placed additions by class. COLUMNS = 4
       stays (run 01).
     - ``make cell-budget`` on runs 04 and 08
   * - D4
     - No test checked that multiplier operands hold their value when a
       column is disabled or a slot carries no sample (DCE Specification,
       Section 7.1).
     - Medium
     - Testbench check on the operand registers of disabled columns and
       empty slots.
     - Every run where a column is disabled or a slot is empty; fault
       ``gate_operand_column3``
   * - D5
     - No test checked that every clock gate is open while the core reset is
       asserted, so a MAC tree gate closed in reset survived sign-off's
       mutant run (survivor 101 of run 06).
     - Low
     - Testbench check of every clock gate during the core reset.
     - Every run; fault ``gate_tree_closed_in_reset``; mutant 101 caught in
       run 09
   * - D6
     - No test checked that only the FIFO entry being written is clocked, so a
       stream FIFO entry gate opened without a result survived (survivor 104
       of run 06).
     - Low
     - Testbench check of the per-entry gates.
     - Every run; fault ``gate_stream_entry14``; mutant 104 caught in run 09
   * - D7
     - The DCE Integration Notes took the fabric clock's insertion from run
       02 (141 ps at SS), while sign-off measured 146.4 ps on run 04.
     - Low
     - The insertion-delay script reports ``fabric_clk`` per corner, and the
       notes take its figures.
     - ``make insertion-delay`` on run 08
   * - D8
     - Mutant 23 (bit 0 of the zero word of a masked single-read neighbour
       in the fetch unit set) survives every run.
     - Low
     - None, and the mutant stays a survivor. A cone check shows that the
       changed bit can reach only the partial-sum macros' write data and
       ``axis_tdata``. A k-induction proof shows that what core reset loads
       into the lanes and the MAC, partial-sum and requantizer stages is
       overwritten before any functional cycle reads it, which closes the
       reset case found after run 21. A second proof shows that no
       functional stage-1 load takes the changed bit, given that a job ends
       with no sample or single read open, that the fetch unit's
       single-read path is quiet while the core is idle, that no burst is
       outstanding while the core is idle, and that the NoC returns a
       single read (ARLEN 0) as one beat, as AXI4 requires (DCE Interface
       Specification, Section 2.2). A third proof, run 30, shows the first
       two from the other two. The third assumption is not proved, so the
       mutant is not proved equivalent. A bounded check from reset found no
       failure up to step 47. Each check fails on its damaged copy.
     - ``make mutant-proof`` (runs 22 and 30); run record of runs 22 and
       23, Section 5, and of runs 29 to 31

2 Change 1: SRAM clock gating
=============================

Release 1.1 gates the twelve SRAM clock pins with their access enables, as a
functional ECO on release 1.0 (DCE Specification, Section 10). The change
was reviewed before design work in the same way, with cases worked through
ordinary operation, resets, scan and the budgets, and the power estimates
recomputed (idle macros 1.29 mW, whole-block idle about 5% of full load,
5.7 mW saved at partial load), which held. Table 2 gives the one fault that
the review could show. Its rows are numbered apart from Table 1.

.. list-table:: Table 2. Findings of the change and their coverage
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A gate added beside the macro clock pin moves the pin far outside
       the 15 ps window. The BUFx12f that hangs each pin drives it in
       32.6 ps at SS, and an ICGx5 after it takes 56.0 ps, so the pin moves
       +44 ps at SS and +24 ps at FF (+82 ps with the default ICGx2, which
       puts the 295 ps pin at 377 ps, over the cap). Macro input hold then
       falls from +29.4 to about -17 ps at SS and from +12.0 to about -13 ps
       at FF.
     - High
     - The gate takes the buffer's place, as an SLVT ICGx8DC, and hangs on
       the tap that keeps its pin within 15 ps of release 1.0 at SS and at
       most 5 ps later at FF. The macro inputs keep the 8 ps routed hold
       margin at SS and FF, and hold buffers that the ECO adds are counted.
     - ``make eco-macro-pins`` (per-pin arrival at SS, TT and FF against
       release 1.0), the ECO's reports of macro path setup and hold before
       and after, and the ECO's sign-off run (run 11); fault
       ``macro_gate_weak``

3 Change 2: error responses
===========================

Release 1.1.1 mends two faults of releases 1.0 and 1.1 that only error
responses show, as a functional ECO on release 1.1 (DCE Specification,
Section 11). Table 3 gives them, each with the test that failed on the
release 1.1 RTL and passes on the mended RTL. Its rows are numbered apart
from Tables 1 and 2.

.. list-table:: Table 3. Faults mended by the change and their coverage
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A live sample inside the 32 x 32 window but outside the region that
       its halo copy's fill wrote is read from the halo, which holds words
       of an earlier tile or job. An error on a box-offset beat leaves a
       sample out of the box, an error on a sampler-offset beat moves four
       samples beyond the fill, and an empty fill sets the origin to (0, 0)
       and writes nothing, in normal and in quadrant mode. On the release
       1.1 RTL the first case gave output pixel (7, 0) 0x16 for 0xB1 (run
       24).
     - High
     - Each copy keeps its fill bounds and an empty flag beside its origin.
       A live sample is read from the halo only when each of its neighbours
       inside the image lies in that region, and is otherwise a single read
       (DCE Specification, Section 2.3). Without error responses every live
       sample passes the test, so reads and the 576-cycle pass are unchanged.
     - ``test=errors`` with the ``fill_errors`` case (the three cases and
       an empty quadrant, against the reference model with the errored beat
       as zero); fault ``errors_fill_miss_ignored``
   * - E2
     - The done and error counts cross to the fabric domain as separately
       synchronized bits and were decoded apart, so DONE could be set one
       fabric cycle before ERROR, and a CORE_RESET between the two took the
       error as seen and lost ERROR. Zero-delay simulation samples both
       bits at once and never shows it.
     - Medium
     - The done count passes one more fabric register than the error count,
       the error count is taken only in a cycle in which the done count
       moves, and completions are also discarded for two fabric cycles
       after the core reset, one for the extra register and one for a
       count that a short core pulse clears, so DONE and ERROR of one
       completion are set in the same cycle and a core reset discards both
       or neither (DCE Specification, Section 6.1; DCE Interface
       Specification, Section 3.2). CORE_RESET keeps its priority of row
       B4.
     - ``make eco-errors-crossing`` (unit bench of ``dce_config`` that
       holds either count one fabric edge late: 354 cases, 55 of which
       failed on release 1.1, run 24); ``test=core_reset``
